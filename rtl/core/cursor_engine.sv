module cursor_engine
  import c2r_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst,

  input  logic                        batch_start,
  input  logic [LANES-1:0]            row_valid,
  input  logic [LANES-1:0][7:0]       row_partition,
  input  logic [LANES-1:0][16:0]      row_size,
  output logic                        row_ready,
  input  logic                        row_last,
  input  logic                        rows_done,

  output logic [LANES-1:0]            offset_valid,
  output logic [LANES-1:0][16:0]      offset,

  output logic [LANES-1:0]            block_valid,
  output logic [LANES-1:0][7:0]       block_partition,
  output block_entry_t [LANES-1:0]    block_entry,

  output logic                        bases_valid,
  output logic                        oversize,

  output logic                        base_write,
  output logic [5:0]                  base_group,
  output logic [LANES-1:0][12:0]      base_words
);

  localparam int WORD = 30;
  localparam int GROUPS = MAX_PARTS / LANES;

  // cursor: rows, sticky overflow, bytes
  typedef logic [WORD-1:0] cursor_t;

  // bank codes of one entry, two bits per bank
  typedef logic [LANES-1:0][1:0] codes_t;

  // control
  typedef enum logic [1:0] { IDLE, ROWS, READOUT } phase_t;

  phase_t     phase;
  logic       pending;
  logic       scrub;
  logic [1:0] generation;
  logic [1:0] dropped;
  logic [5:0] readout_group;
  logic       pipeline_empty;
  logic       restart;
  logic       take;
  logic       readout_end;
  logic [LANES-1:0][5:0] live_top;

  logic                       s1_valid, s1_readout, s1_last;
  logic [LANES-1:0]           s1_row;
  logic [LANES-1:0][7:0]      s1_part;
  logic [LANES-1:0][16:0]     s1_size;

  assign row_ready = phase == ROWS;
  assign take = row_ready && row_valid[0];

  // the group flagged last ends the rows in the cycle it is taken, so the
  // readout follows it without the bubble that rows_done would leave
  logic rows_ended;

  assign rows_ended = rows_done || (take && row_last);

  // restart one cycle after the drain
  always_ff @(posedge core_clk) begin
    if (rst) restart <= 1'b0;
    else restart <= phase == IDLE && pending && pipeline_empty && !restart;
  end

  // Words of a dropped batch stay live in the store, and only their
  // generation tells them from the next batch's. A generation can come round
  // again after four restarts, so the fourth drop in a row, and a reset,
  // start a scrub, a readout that marks every entry stale and writes no block
  // table entry and no base.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      phase <= READOUT;
      pending <= 1'b0;
      scrub <= 1'b1;
      generation <= '0;
      dropped <= '0;
      readout_group <= '0;
    end else begin
      if (batch_start) pending <= 1'b1;
      case (phase)
        IDLE:
          if (restart) begin
            phase <= ROWS;
            pending <= 1'b0;
            scrub <= 1'b0;
            generation <= generation + 2'd1;
          end
        // a batch dropped before its last row never sends rows_done, so the
        // next batch_start abandons it
        ROWS:
          if (rows_ended || (batch_start && dropped == 2'd3)) begin
            phase <= READOUT;
            scrub <= !rows_ended;
            dropped <= '0;
            readout_group <= '0;
          end else if (batch_start) begin
            phase <= IDLE;
            dropped <= dropped + 2'd1;
          end
        default: begin
          readout_group <= readout_group + 6'd1;
          if (readout_end) phase <= IDLE;
        end
      endcase
    end
  end

  // The readout ends at the highest group that a row has written since the
  // last readout, dropped batches included, so it leaves no live word. The
  // counter is compared with each lane's top and each row in stage 1 rather
  // than with their maximum, which would not fit the cycle. A reset sets the
  // tops to the last group, because the store may hold live words anywhere.
  always_comb begin
    readout_end = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      if (readout_group < live_top[i]) readout_end = 1'b0;
      if (s1_valid && !s1_readout && s1_row[i] && readout_group < s1_part[i][7:2]) readout_end = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) live_top <= {LANES{6'(GROUPS - 1)}};
    else if (phase == READOUT && readout_end) live_top <= '0;
    else
      for (int i = 0; i < LANES; i++)
        if (s1_valid && !s1_readout && s1_row[i] && s1_part[i][7:2] > live_top[i]) live_top[i] <= s1_part[i][7:2];
  end

  // stage 1: input
  always_ff @(posedge core_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take || phase == READOUT;
    end
    s1_readout <= phase == READOUT;
    s1_last <= phase == READOUT && readout_end;
    for (int i = 0; i < LANES; i++) begin
      if (phase == READOUT) begin
        s1_row[i] <= 1'b1;
        s1_part[i] <= {readout_group, 2'(i)};
        s1_size[i] <= '0;
      end else begin
        s1_row[i] <= take && row_valid[i];
        s1_part[i] <= row_partition[i];
        s1_size[i] <= row_size[i];
      end
    end
  end

  // stage 2: pairwise matches
  logic                       s2_valid, s2_readout, s2_last;
  logic [LANES-1:0]           s2_row;
  logic [LANES-1:0][7:0]      s2_part;
  logic [LANES-1:0][16:0]     s2_size;
  logic [LANES-1:0][LANES-1:0] s2_same;
  logic [LANES-1:0][LANES-1:0][16:0] s2_masked;

  always_ff @(posedge core_clk) begin
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
    s2_readout <= s1_readout;
    s2_last <= s1_last;
    s2_row <= s1_row;
    s2_part <= s1_part;
    s2_size <= s1_size;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i && s1_row[i] && s1_row[j] && s1_part[i] == s1_part[j]) begin
          s2_same[i][j] <= 1'b1;
          s2_masked[i][j] <= s1_size[j];
        end else begin
          s2_same[i][j] <= 1'b0;
          s2_masked[i][j] <= '0;
        end
      end
    end
  end

  // stage 3: in-group sums and writer lanes
  logic                       s3_valid, s3_readout, s3_last;
  logic [LANES-1:0]           s3_row, s3_writer, s3_over;
  logic [LANES-1:0][7:0]      s3_part;
  logic [LANES-1:0][16:0]     s3_local, s3_incl;
  logic [LANES-1:0][2:0]      s3_count;

  always_ff @(posedge core_clk) begin
    logic [18:0] pair, incl_sum;
    logic [16:0] local_sum;
    logic        later;
    if (rst) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
    s3_readout <= s2_readout;
    s3_last <= s2_last;
    s3_row <= s2_row;
    s3_part <= s2_part;
    for (int i = 0; i < LANES; i++) begin
      pair = 19'(s2_masked[i][0]) + 19'(s2_masked[i][1]);
      local_sum = pair[16:0] + s2_masked[i][2];
      incl_sum = pair + (19'(s2_masked[i][2]) + 19'(s2_size[i]));
      later = 1'b0;
      for (int k = 0; k < LANES; k++) later |= s2_same[k][i];
      s3_local[i] <= local_sum;
      s3_incl[i] <= incl_sum[16:0];
      s3_over[i] <= |incl_sum[18:17];
      s3_count[i] <= s2_readout ? 3'd0
                   : 3'd1 + 3'(s2_same[i][0]) + 3'(s2_same[i][1]) + 3'(s2_same[i][2]);
      s3_writer[i] <= s2_row[i] && !later;
    end
  end

  // Cursor store, one bank per writer lane, one copy per read lane. Every
  // readout lane writes its entry back with the stale bit set, so the next
  // batch reads each partition as zero until its first write. A word of
  // another generation reads as zero as well.
  logic                       s6_valid, s6_readout, s6_last;
  logic [LANES-1:0]           s6_row, s6_writer;
  logic [LANES-1:0][7:0]      s6_part;
  cursor_t [LANES-1:0]        s6_value;
  codes_t [LANES-1:0]         s6_codes;
  logic [LANES-1:0][16:0]     s6_offset;
  logic [LANES-1:0]           s7_writer;
  logic [LANES-1:0][7:0]      s7_part;
  cursor_t [LANES-1:0]        s7_value, s7_older;
  codes_t [LANES-1:0]         s7_codes, s7_older_codes;

  // Each copy is one EBR with its address taken from stage 2 and its output
  // register enabled, so the word is in s4_bank two edges later. A read that
  // meets the write of the same entry returns undefined data, which the
  // fourth bypass replaces. Yosys never enables the output register of an
  // inferred block, so synthesis instantiates them.
  cursor_t [LANES-1:0][LANES-1:0] s4_bank;
  logic [LANES-1:0][LANES-1:0][1:0] s4_code;
  logic [LANES-1:0][LANES-1:0]    s4_stale;
  logic [LANES-1:0][LANES-1:0][1:0] s4_generation;

  for (genvar j = 0; j < LANES; j++) begin : g_bank
    for (genvar i = 0; i < LANES; i++) begin : g_copy
`ifdef SYNTHESIS
      logic [35:0] write_word, read_word;
      logic [13:0] write_address, read_address;

      // in 512 x 36 mode ADA3 to ADA0 are the byte enables and ADx4 is unused
      assign write_word = 36'({generation, s6_readout, s6_codes[j][j], s6_value[j]});
      assign write_address = {1'b0, s6_part[j], 5'b01111};
      assign read_address = {1'b0, s2_part[i], 5'b00000};
      assign s4_bank[i][j] = read_word[WORD-1:0];
      assign s4_code[i][j] = read_word[WORD+1:WORD];
      assign s4_stale[i][j] = read_word[WORD+2];
      assign s4_generation[i][j] = read_word[WORD+4:WORD+3];

      DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) copy (
        .CLKA(core_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(s6_writer[j]), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
        .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
        .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
        .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
        .ADA1(write_address[1]), .ADA0(write_address[0]),
        .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]),
        .DIA14(write_word[14]), .DIA13(write_word[13]), .DIA12(write_word[12]),
        .DIA11(write_word[11]), .DIA10(write_word[10]), .DIA9(write_word[9]),
        .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
        .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]),
        .DIA2(write_word[2]), .DIA1(write_word[1]), .DIA0(write_word[0]),
        .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]),
        .DIB14(write_word[32]), .DIB13(write_word[31]), .DIB12(write_word[30]),
        .DIB11(write_word[29]), .DIB10(write_word[28]), .DIB9(write_word[27]),
        .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
        .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]),
        .DIB2(write_word[20]), .DIB1(write_word[19]), .DIB0(write_word[18]),
        .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]),
        .DOA14(read_word[14]), .DOA13(read_word[13]), .DOA12(read_word[12]),
        .DOA11(read_word[11]), .DOA10(read_word[10]), .DOA9(read_word[9]),
        .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
        .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]),
        .DOA2(read_word[2]), .DOA1(read_word[1]), .DOA0(read_word[0]),
        .CLKB(core_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
        .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
        .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
        .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
        .ADB1(read_address[1]), .ADB0(read_address[0]),
        .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]),
        .DOB14(read_word[32]), .DOB13(read_word[31]), .DOB12(read_word[30]),
        .DOB11(read_word[29]), .DOB10(read_word[28]), .DOB9(read_word[27]),
        .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
        .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]),
        .DOB2(read_word[20]), .DOB1(read_word[19]), .DOB0(read_word[18])
      );
`else
      logic [WORD+4:0] copy [MAX_PARTS];
      logic [WORD+4:0] read_word;

      // The four copies of a bank must start with the same codes, as block
      // RAM does after configuration. A reset leaves the codes alone.
      initial for (int entry = 0; entry < MAX_PARTS; entry++) copy[entry] = '0;

      // a read that meets a write of its entry returns all ones, so a bench
      // sees any use of it
      always_ff @(posedge core_clk) begin
        if (s6_writer[j]) copy[s6_part[j]] <= {generation, s6_readout, s6_codes[j][j], s6_value[j]};
        if (s6_writer[j] && s6_part[j] == s2_part[i]) read_word <= '1;
        else read_word <= copy[s2_part[i]];
        {s4_generation[i][j], s4_stale[i][j], s4_code[i][j], s4_bank[i][j]} <= read_word;
      end
`endif
    end
  end

  // stage 4: reads and matches against the four updates in flight
  logic                       s4_valid, s4_readout, s4_last;
  logic [LANES-1:0]           s4_row, s4_writer, s4_over;
  logic [LANES-1:0][7:0]      s4_part;
  logic [LANES-1:0][16:0]     s4_local, s4_incl;
  logic [LANES-1:0][2:0]      s4_count;
  logic [LANES-1:0][LANES-1:0] s4_match1, s4_match2, s4_match3, s4_match4;
  logic [LANES-1:0]           s4_none;

  logic                       s5_valid, s5_readout, s5_last;
  logic [LANES-1:0]           s5_row, s5_writer, s5_over, s5_keep;
  logic [LANES-1:0][7:0]      s5_part;
  logic [LANES-1:0][16:0]     s5_local, s5_incl;
  logic [LANES-1:0][2:0]      s5_count;
  logic [LANES-1:0][LANES-1:0] s5_match1;
  cursor_t [LANES-1:0]        s5_merged;
  codes_t [LANES-1:0]         s5_codes;

  // match3 and match4 are registered already cleared by the newer matches
  always_ff @(posedge core_clk) begin
    logic [LANES-1:0] match2, match3, match4;
    if (rst) s4_valid <= 1'b0;
    else s4_valid <= s3_valid;
    s4_readout <= s3_readout;
    s4_last <= s3_last;
    s4_row <= s3_row;
    s4_writer <= s3_writer;
    s4_over <= s3_over;
    s4_part <= s3_part;
    s4_local <= s3_local;
    s4_incl <= s3_incl;
    s4_count <= s3_count;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        s4_match1[i][j] <= s4_valid && s4_writer[j] && s4_part[j] == s3_part[i];
        match2[j] = s5_valid && s5_writer[j] && s5_part[j] == s3_part[i];
        match3[j] = s6_valid && s6_writer[j] && s6_part[j] == s3_part[i];
        match4[j] = s7_writer[j] && s7_part[j] == s3_part[i];
      end
      s4_match2[i] <= match2;
      s4_match3[i] <= |match2 ? '0 : match3;
      s4_match4[i] <= |match2 || |match3 ? '0 : match4;
      s4_none[i] <= !(|match2) && !(|match3) && !(|match4);
    end
  end

  // Stage 5: newest copy, or the update two to four groups ahead. The xor of
  // an entry's four codes names the bank written last. The codes follow the
  // word through every bypass, so a writer sees the codes that the store will
  // hold when it writes.
  always_ff @(posedge core_clk) begin
    cursor_t from_bank, from_update, from_retired, from_oldest;
    codes_t  codes;
    logic [1:0] newest;
    if (rst) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
    s5_readout <= s4_readout;
    s5_last <= s4_last;
    s5_row <= s4_row;
    s5_writer <= s4_writer;
    s5_over <= s4_over;
    s5_part <= s4_part;
    s5_local <= s4_local;
    s5_incl <= s4_incl;
    s5_count <= s4_count;
    s5_match1 <= s4_match1;
    for (int i = 0; i < LANES; i++) begin
      newest = s4_code[i][0] ^ s4_code[i][1] ^ s4_code[i][2] ^ s4_code[i][3];
      from_bank = '0;
      from_update = '0;
      from_retired = '0;
      from_oldest = '0;
      codes = s4_none[i] ? s4_code[i] : '0;
      for (int j = 0; j < LANES; j++) begin
        if (s4_none[i] && !s4_stale[i][j] && s4_generation[i][j] == generation && newest == 2'(j))
          from_bank |= s4_bank[i][j];
        if (s4_match2[i][j]) begin
          from_update |= s6_value[j];
          codes |= s6_codes[j];
        end
        if (s4_match3[i][j]) begin
          from_retired |= s7_value[j];
          codes |= s7_codes[j];
        end
        if (s4_match4[i][j]) begin
          from_oldest |= s7_older[j];
          codes |= s7_older_codes[j];
        end
      end
      s5_merged[i] <= from_bank | from_update | from_retired | from_oldest;
      s5_codes[i] <= codes;
      s5_keep[i] <= !(|s4_match1[i]);
    end
  end

  // stage 6: the loop, one select and one add
  always_ff @(posedge core_clk) begin
    cursor_t     start;
    codes_t      codes;
    logic [17:0] bytes;
    if (rst) s6_valid <= 1'b0;
    else s6_valid <= s5_valid;
    s6_readout <= s5_readout;
    s6_last <= s5_last;
    s6_row <= s5_row;
    s6_part <= s5_part;
    for (int i = 0; i < LANES; i++) begin
      start = s5_keep[i] ? s5_merged[i] : '0;
      for (int j = 0; j < LANES; j++)
        if (s5_match1[i][j]) start |= s6_value[j];
      bytes = {1'b0, start[16:0]} + {1'b0, s5_incl[i]};
      s6_value[i] <= {start[29:18] + 12'(s5_count[i]), start[17] | s5_over[i] | bytes[17], bytes[16:0]};
      s6_offset[i] <= start[16:0] + s5_local[i];

      // own code chosen so that the four codes name this lane
      codes = s5_keep[i] ? s5_codes[i] : '0;
      for (int j = 0; j < LANES; j++)
        if (s5_match1[i][j]) codes |= s6_codes[j];
      codes[i] = 2'(i) ^ codes[0] ^ codes[1] ^ codes[2] ^ codes[3] ^ codes[i];
      s6_codes[i] <= codes;
    end
    for (int i = 0; i < LANES; i++) s6_writer[i] <= s5_valid && s5_writer[i];
  end

  // retired updates, forwarding sources only
  always_ff @(posedge core_clk) begin
    if (rst) s7_writer <= '0;
    else s7_writer <= s6_writer;
    s7_part <= s6_part;
    s7_value <= s6_value;
    s7_older <= s7_value;
    s7_codes <= s6_codes;
    s7_older_codes <= s7_codes;
  end

  assign pipeline_empty = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid);

  for (genvar i = 0; i < LANES; i++) begin : g_offset
    assign offset_valid[i] = s6_valid && !s6_readout && s6_row[i];
    assign offset[i] = s6_offset[i];
  end

  // stage 8: totals rounded up to 8-byte words
  logic                       p8_valid, p8_first, p8_last;
  logic [5:0]                 p8_group;
  logic [LANES-1:0][28:0]     p8_total;
  logic [LANES-1:0][14:0]     p8_words;
  logic                       p8_over;

  always_ff @(posedge core_clk) begin
    if (rst) p8_valid <= 1'b0;
    else p8_valid <= s6_valid && s6_readout && !scrub;
    p8_first <= s6_part[0][7:2] == 6'd0;
    p8_last <= s6_last;
    p8_group <= s6_part[0][7:2];
    p8_over <= s6_value[0][17] | s6_value[1][17] | s6_value[2][17] | s6_value[3][17];
    for (int i = 0; i < LANES; i++) begin
      p8_total[i] <= {s6_value[i][29:18], s6_value[i][16:0]};
      p8_words[i] <= 15'(s6_value[i][16:3]) + 15'(|s6_value[i][2:0]);
    end
  end

  // stage 9: in-group prefix of the words
  logic                       p9_valid, p9_first, p9_last, p9_over;
  logic [5:0]                 p9_group;
  logic [LANES-1:0][28:0]     p9_total;
  logic [LANES-1:0][16:0]     p9_before;
  logic [16:0]                p9_sum;

  always_ff @(posedge core_clk) begin
    logic [16:0] pair;
    if (rst) p9_valid <= 1'b0;
    else p9_valid <= p8_valid;
    p9_first <= p8_first;
    p9_last <= p8_last;
    p9_over <= p8_over;
    p9_group <= p8_group;
    p9_total <= p8_total;
    pair = 17'(p8_words[0]) + 17'(p8_words[1]);
    p9_before[0] <= '0;
    p9_before[1] <= 17'(p8_words[0]);
    p9_before[2] <= pair;
    p9_before[3] <= pair + 17'(p8_words[2]);
    p9_sum <= pair + (17'(p8_words[2]) + 17'(p8_words[3]));
  end

  // stage 10: running base, the second loop
  logic [13:0]                run;
  logic                       run_over;
  logic                       p10_valid, p10_last, p10_over;
  logic [5:0]                 p10_group;
  logic [LANES-1:0][28:0]     p10_total;
  logic [LANES-1:0][12:0]     p10_word;

  always_ff @(posedge core_clk) begin
    logic [13:0] first_word;
    logic        first_over;
    logic [17:0] next;
    if (rst) p10_valid <= 1'b0;
    else p10_valid <= p9_valid;
    first_word = p9_first ? '0 : run;
    first_over = p9_first ? 1'b0 : run_over;
    next = 18'(first_word) + 18'(p9_sum);
    if (p9_valid) begin
      run <= next[13:0];
      run_over <= first_over | p9_over | (|next[17:14]);
    end
    p10_last <= p9_last;
    p10_over <= first_over | p9_over | (|next[17:14]) | (next[13:0] > 14'd8192);
    p10_group <= p9_group;
    p10_total <= p9_total;
    for (int i = 0; i < LANES; i++)
      p10_word[i] <= first_word[12:0] + p9_before[i][12:0];
  end

  // block table writes
  for (genvar i = 0; i < LANES; i++) begin : g_block
    assign block_valid[i] = p10_valid;
    assign block_partition[i] = {p10_group, 2'(i)};
    assign block_entry[i] = '{start_word: p10_word[i], bytes: p10_total[i][16:0], rows: p10_total[i][28:17]};
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      bases_valid <= 1'b0;
      oversize <= 1'b0;
    end else if (batch_start) begin
      bases_valid <= 1'b0;
      oversize <= 1'b0;
    end else if (p10_valid && p10_last) begin
      bases_valid <= 1'b1;
      oversize <= p10_over;
    end else if (p9_valid && p9_first) begin
      bases_valid <= 1'b0;
      oversize <= 1'b0;
    end
  end

  // base table writes, one row of four start words for each readout group;
  // the tables themselves sit in the scatter lanes
  assign base_write = p10_valid;
  assign base_group = p10_group;
  assign base_words = p10_word;

`ifndef SYNTHESIS
  // batch serial of every bank word and the entries left live
  int unsigned          serial;
  int unsigned          written_serial [LANES][MAX_PARTS];
  logic [MAX_PARTS-1:0] live;

  initial begin
    serial = 0;
    live = '1;
    for (int j = 0; j < LANES; j++)
      for (int entry = 0; entry < MAX_PARTS; entry++) written_serial[j][entry] = '1;
  end

  always_ff @(posedge core_clk) begin
    logic [MAX_PARTS-1:0] live_next;
    logic [1:0]           newest;

    if (rst || phase == IDLE && restart) serial <= serial + 1;

    live_next = rst ? '1 : live;
    for (int j = 0; j < LANES; j++)
      if (s6_writer[j]) begin
        written_serial[j][s6_part[j]] <= serial;
        live_next[s6_part[j]] = !s6_readout;
      end
    live <= live_next;

    // a readout must leave no live word, or a generation could come round on it
    if (!rst && s6_valid && s6_readout && s6_last)
      assert (live_next == '0)
        else $error("cursor_engine: readout ended at group %0d with live words in partitions %h",
                    s6_part[0][7:2], live_next);

    // a live word of the current generation must come from the current batch
    if (!rst && s4_valid && !(s4_readout && scrub))
      for (int i = 0; i < LANES; i++) begin
        newest = s4_code[i][0] ^ s4_code[i][1] ^ s4_code[i][2] ^ s4_code[i][3];
        if (s4_row[i] && s4_none[i] && !s4_stale[i][newest] && s4_generation[i][newest] == generation)
          assert (written_serial[newest][s4_part[i]] == serial)
            else $error("cursor_engine: partition %0d read a live word of batch %0d as batch %0d's",
                        s4_part[i], written_serial[newest][s4_part[i]], serial);
      end
  end
`endif

endmodule

`ifdef SYNTHESIS
// Port and parameter list of the ECP5 block RAM for read_slang, which must see
// every module it elaborates. synth_ecp5 keeps the instances as its own cells.
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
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
endmodule
`endif
