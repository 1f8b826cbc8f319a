`timescale 1ps/1ps
// Block RAM for the gate-level runs, in the data layout that Yosys assumes
// when it maps a memory: the array is 1,024 words of 18 bits, a 36-bit word
// is two of them with the lower address in DOA/DIA, and a 9-bit word is half
// of one. Widths 1, 2 and 4 are not used by the design and stop the run.
// Port A writes and port B reads when either width is 36. In four-state runs
// a read of a word that the other port writes on the same clock edge
// returns x, as the device leaves it undefined.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  localparam [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // a chip select string "0bXYZ" ends in the ASCII codes of X, Y and Z
  function [2:0] chip_select(input [39:0] text);
    chip_select = {text[16], text[8], text[0]};
  endfunction

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  reg  [17:0] memory [0:1023];
  reg  [35:0] latch_a, latch_b, out_a, out_b;
  integer     i;

  initial begin
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
        || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
        || (WIDE && DATA_WIDTH_A != 36)) begin
      $display("DP16KD model: widths %0d and %0d not modelled in %m", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
    for (i = 0; i < 1024; i = i + 1)
      memory[i] = INIT_ALL[(i / 16) * 320 + (i % 16) * 20 +: 18];
`ifdef C2R_FOURSTATE
    {latch_a, latch_b, out_a, out_b} = {144{1'bx}};
`else
    {latch_a, latch_b, out_a, out_b} = 144'd0;
`endif
  end

  // the 18-bit word that an access starts at
  function integer first_word(input integer width, input [13:0] address);
    first_word = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function [35:0] read_value(input integer width, input [13:0] address);
    reg [17:0] word;
    begin
      word = memory[first_word(width, address)];
      if (width == 36) read_value = {memory[first_word(width, address) + 1], word};
      else if (width == 18) read_value = {18'd0, word};
      else read_value = {27'd0, address[3] ? word[17:9] : word[8:0]};
    end
  endfunction

  // bytes written: ADx3..0 in 36-bit mode, ADx1..0 in 18-bit mode, the
  // addressed byte in 9-bit mode
  function [3:0] byte_enables(input integer width, input [13:0] address);
    byte_enables = width == 36 ? address[3:0] : width == 18 ? {2'b00, address[1:0]}
                 : (address[3] ? 4'b0010 : 4'b0001);
  endfunction

  function [35:0] placed(input integer width, input [35:0] data);
    placed = width == 9 ? {18'd0, data[8:0], data[8:0]} : data;
  endfunction

  wire reset_a = RSTA && RESETMODE == "ASYNC";
  wire reset_b = RSTB && RESETMODE == "ASYNC";
  wire [35:0] data_a = placed(DATA_WIDTH_A, {dib, dia});
  wire [35:0] data_b = placed(DATA_WIDTH_B, {18'd0, dib});
  wire [3:0]  enables_a = byte_enables(DATA_WIDTH_A, ada);
  wire [3:0]  enables_b = byte_enables(DATA_WIDTH_B, adb);
  wire        write_a = CEA && select_a && WEA && !RSTA;
  wire        write_b = CEB && select_b && WEB && !RSTB && !WIDE;
  integer     word_a, word_b, k;

  // port A
  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a) begin
      latch_a <= 36'd0;
      out_a <= 36'd0;
    end else if (RSTA) begin
      latch_a <= 36'd0;
      if (OCEA) out_a <= 36'd0;
    end else begin
      if (OCEA) out_a <= latch_a;
      if (write_a) begin
        word_a = first_word(DATA_WIDTH_A, ada);
        for (k = 0; k < 4; k = k + 1)
          if (enables_a[k]) memory[word_a + k / 2][9 * (k % 2) +: 9] <= data_a[9 * k +: 9];
        if (!WIDE && WRITEMODE_A == "WRITETHROUGH") latch_a <= {18'd0, dia};
        else if (!WIDE && WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_value(DATA_WIDTH_A, ada);
      end else if (CEA && select_a && !WIDE) begin
        latch_a <= read_value(DATA_WIDTH_A, ada);
      end
    end
  end

  // port B
  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b) begin
      latch_b <= 36'd0;
      out_b <= 36'd0;
    end else if (RSTB) begin
      latch_b <= 36'd0;
      if (OCEB) out_b <= 36'd0;
    end else begin
      if (OCEB) out_b <= latch_b;
      if (write_b) begin
        word_b = first_word(DATA_WIDTH_B, adb);
        for (k = 0; k < 2; k = k + 1)
          if (enables_b[k]) memory[word_b][9 * k +: 9] <= data_b[9 * k +: 9];
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= {18'd0, dib};
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_value(DATA_WIDTH_B, adb);
      end else if (CEB && select_b && !WEB) begin
        latch_b <= read_value(DATA_WIDTH_B, adb);
      end
    end
  end

`ifdef C2R_FOURSTATE
  // Both ports run on one edge when their clocks coincide. The read of a word
  // written on that edge by the other port is made x, whichever process ran
  // first.
  wire read_a = CEA && select_a && !WEA && !RSTA && !WIDE;
  wire read_b = CEB && select_b && !WEB && !RSTB;

  function integer first_byte(input integer width, input [13:0] address);
    first_byte = width == 36 ? {address[13:5], 2'b00} : width == 18 ? {address[13:4], 1'b0} : address[13:3];
  endfunction

  function overlap(input integer width_one, input [13:0] one, input integer width_two, input [13:0] two);
    integer low_one, low_two;
    begin
      low_one = first_byte(width_one, one);
      low_two = first_byte(width_two, two);
      overlap = low_one < low_two + width_two / 9 && low_two < low_one + width_one / 9;
    end
  endfunction

  time rise_a = 0, rise_b = 0;

  always @(posedge clock_a) rise_a = $time;
  always @(posedge clock_b) rise_b = $time;

  always @(posedge clock_a or posedge clock_b) begin
    #0;
    if (rise_a == $time && rise_b == $time) begin
      if (write_a && read_b && overlap(DATA_WIDTH_A, ada, DATA_WIDTH_B, adb)) latch_b <= {36{1'bx}};
      if (write_b && read_a && overlap(DATA_WIDTH_B, adb, DATA_WIDTH_A, ada)) latch_a <= {36{1'bx}};
    end
  end
`endif

  // outputs: in 36-bit mode the read word of port B spans both output buses
  wire [35:0] shown_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] shown_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  wire [17:0] doa = WIDE ? (DATA_WIDTH_B == 36 ? shown_b[17:0] : 18'd0) : shown_a[17:0];
  wire [17:0] dob = WIDE && DATA_WIDTH_B == 36 ? shown_b[35:18] : shown_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
