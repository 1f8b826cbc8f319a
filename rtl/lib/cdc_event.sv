// one event and its data at a time; the source must wait while busy
module cdc_event #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_event,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic             destination_event,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;

  always_ff @(posedge source_clk)
    if (source_rst) begin
      held    <= '0;
      request <= 1'b0;
    end else if (source_event && !source_busy) begin
      held    <= source_data;
      request <= ~request;
    end

  assign source_busy = request != acknowledge_sync;

  sync_bit acknowledge_synchronizer (
    .clk (source_clk),
    .rst (source_rst),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  sync_bit request_synchronizer (
    .clk (destination_clk),
    .rst (destination_rst),
    .in  (request),
    .out (request_sync)
  );

  always_ff @(posedge destination_clk)
    if (destination_rst) begin
      acknowledge       <= 1'b0;
      destination_event <= 1'b0;
      destination_data  <= '0;
    end else begin
      destination_event <= request_sync != acknowledge;
      if (request_sync != acknowledge) destination_data <= held;
      acknowledge <= request_sync;
    end

endmodule
