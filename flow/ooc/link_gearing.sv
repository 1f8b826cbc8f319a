// both gearing wrappers on their balls, with just enough logic at each sclk
// to keep every primitive in use
module link_gearing (
  input  logic        ref_clk,
  input  logic        rx_clk_p,
  input  logic [15:0] rx_data_p,
  output logic        tx_clk_p,
  output logic [15:0] tx_data_p
);

  logic        rx_sclk, tx_sclk, rx_ready, tx_ready;
  logic [63:0] received, held, delayed, sent;
  logic [15:0] load_n, move, align;
  logic [3:0]  reset_count = '0;
  logic        rst;

  always_ff @(posedge ref_clk)
    if (reset_count != '1) reset_count <= reset_count + 1'b1;

  assign rst = reset_count != '1;

  rx_gearing receiver (
    .rx_clk       (rx_clk_p),
    .rx_data      (rx_data_p),
    .control_clk  (ref_clk),
    .control_rst  (rst),
    .restart      (1'b0),
    .domain_rst   (1'b0),
    .ready        (rx_ready),
    .sclk         (rx_sclk),
    .word         (received),
    .delay_load_n (load_n),
    .delay_move   (move),
    .align_word   (align)
  );

  always_ff @(posedge rx_sclk) begin
    held   <= received;
    load_n <= ~received[15:0];
    move   <= received[31:16];
    align  <= received[47:32];
  end

  tx_gearing transmitter (
    .ref_clk     (ref_clk),
    .control_clk (ref_clk),
    .control_rst (rst),
    .domain_rst  (1'b0),
    .ready       (tx_ready),
    .sclk        (tx_sclk),
    .word        (sent),
    .tx_clk      (tx_clk_p),
    .tx_data     (tx_data_p)
  );

  // two flops into tx_sclk, the value itself is of no interest here
  always_ff @(posedge tx_sclk) begin
    delayed <= held;
    sent    <= delayed ^ {63'd0, rx_ready ^ tx_ready};
  end

endmodule
