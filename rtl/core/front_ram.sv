module front_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter int LANES = 1,
  parameter bit PART_READ = 1'b0
)(
  input  logic                                      clk,
  input  logic                                      write,
  input  logic [$clog2(DEPTH)-1:0]                  write_address,
  input  logic [WIDTH-1:0]                          write_data,
  input  logic [LANES-1:0]                          write_enable,
  input  logic [$clog2(DEPTH) + (PART_READ ? $clog2(LANES) : 0) - 1:0] read_address,
  output logic [(PART_READ ? WIDTH / LANES : WIDTH)-1:0]               read_data
);

  localparam int PART = WIDTH / LANES;

  // a read of the word being written returns unknown data in EBR, and its user never takes it
  if (PART_READ) begin : parts
    (* no_rw_check *) logic [PART-1:0] memory [DEPTH * LANES];

    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++)
        if (write && write_enable[b]) memory[{write_address, $clog2(LANES)'(b)}] <= write_data[b*PART +: PART];
      read_data <= memory[read_address];
    end
  end else begin : words
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++)
        if (write && write_enable[b]) memory[write_address][b*PART +: PART] <= write_data[b*PART +: PART];
      read_data <= memory[read_address];
    end
  end

endmodule
