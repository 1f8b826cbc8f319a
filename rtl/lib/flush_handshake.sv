// Either side may start a flush: side a on its flush input or reset, side b on
// its reset. Both sides hold their pointers at zero until side a has seen side
// b holding, and side a accepts nothing new until side b has let go again.
module flush_handshake (
  input  logic a_clk,
  input  logic a_rst,
  input  logic a_flush,
  output logic a_hold,

  input  logic b_clk,
  input  logic b_rst,
  output logic b_hold
);

  typedef enum logic [1:0] {IDLE, HOLD, RELEASE} state_t;

  state_t state;
  logic   a_request;
  logic   b_pending;
  logic   b_seen;
  logic   b_acknowledge;
  logic   acknowledge_sync;
  logic   pending_sync;
  logic   request_sync;

  // side a
  sync_bit acknowledge_synchronizer (
    .clk (a_clk),
    .rst (a_rst),
    .in  (b_acknowledge),
    .out (acknowledge_sync)
  );

  sync_bit pending_synchronizer (
    .clk (a_clk),
    .rst (a_rst),
    .in  (b_pending),
    .out (pending_sync)
  );

  always_ff @(posedge a_clk)
    if (a_rst) state <= HOLD;
    else case (state)
      IDLE:    if (a_flush || pending_sync) state <= HOLD;
      HOLD:    if (acknowledge_sync && !a_flush && !pending_sync) state <= RELEASE;
      RELEASE: if (!acknowledge_sync) state <= IDLE;
      default: state <= HOLD;
    endcase

  assign a_request = state == HOLD;
  assign a_hold    = state != IDLE;

  // side b
  sync_bit request_synchronizer (
    .clk (b_clk),
    .rst (b_rst),
    .in  (a_request),
    .out (request_sync)
  );

  always_ff @(posedge b_clk)
    if (b_rst) begin
      b_pending     <= 1'b1;
      b_seen        <= 1'b0;
      b_acknowledge <= 1'b0;
    end else begin
      if (request_sync) b_pending <= 1'b0;
      b_seen        <= request_sync && !b_pending;
      b_acknowledge <= request_sync && b_seen;
    end

  assign b_hold = b_rst || b_pending || request_sync || b_acknowledge;

endmodule
