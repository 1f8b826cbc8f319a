module front_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter int LANES = 1
)(
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [LANES-1:0]         write_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int PART = WIDTH / LANES;

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++)
      if (write && write_enable[b]) memory[write_address][b*PART +: PART] <= write_data[b*PART +: PART];
    read_data <= memory[read_address];
  end

endmodule
