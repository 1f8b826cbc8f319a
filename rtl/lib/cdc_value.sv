// a value sampled in the source domain and held until the destination
// acknowledges it, so every bit of one sample arrives together
module cdc_value #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_value,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_value,
  output logic             destination_update
);

  logic             acknowledge_sync;
  logic             request_sync;

  // The source side has no reset and samples its value through a reset of
  // its own domain, so the destination receives that domain's reset values
  // rather than a cleared sample or a stale one. A destination whose reset is
  // tied off (the receiver's, which must keep its value across rx resets)
  // starts from these power-up values as well.
  logic [WIDTH-1:0] held = '0;
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic [WIDTH-1:0] received = '0;
  logic             received_new = 1'b0;

  assign destination_value  = received;
  assign destination_update = received_new;

  // source side
  always_ff @(posedge source_clk)
    if (request == acknowledge_sync) begin
      held    <= source_value;
      request <= ~request;
    end

  sync_bit acknowledge_synchronizer (
    .clk (source_clk),
    .rst (1'b0),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  // destination side
  sync_bit request_synchronizer (
    .clk (destination_clk),
    .rst (destination_rst),
    .in  (request),
    .out (request_sync)
  );

  always_ff @(posedge destination_clk)
    if (destination_rst) begin
      received     <= '0;
      received_new <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      received_new <= 1'b0;
      if (request_sync != acknowledge) begin
        received     <= held;
        received_new <= 1'b1;
        acknowledge  <= request_sync;
      end
    end

endmodule
