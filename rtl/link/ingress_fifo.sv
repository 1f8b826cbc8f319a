module ingress_fifo
  import c2r_pkg::*;
(
  // rx_sclk write side
  input  logic          write_clk,
  input  logic          write_rst,
  output logic [10:0]   space,
  input  logic          write,
  input  logic [63:0]   write_data,
  input  logic [4:0]    write_tags,
  input  logic          commit,
  input  logic          rollback,
  input  logic          marker,
  input  logic [23:0]   marker_data,

  // core_clk read side
  input  logic          read_clk,
  input  logic          read_rst,
  input  logic          flush,
  output logic          flushing,
  output logic          pair_valid,
  output ingress_pair_t pair,
  input  logic          pair_ready
);

  localparam int WORDS = 1024;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int i = 8; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // two banks of even and odd words; tags ride with the odd word
  logic [63:0] even_bank [512];
  logic [68:0] odd_bank [512];

  logic write_hold;
  logic read_hold;

  flush_handshake flusher (
    .a_clk   (read_clk),
    .a_rst   (read_rst),
    .a_flush (flush),
    .a_hold  (read_hold),
    .b_clk   (write_clk),
    .b_rst   (write_rst),
    .b_hold  (write_hold)
  );

  assign flushing = read_hold;

  // write side
  logic [10:0] work_pointer;
  logic [10:0] commit_pointer;
  logic [10:0] marker_base;
  logic [9:0]  commit_gray;
  logic [9:0]  read_gray_sync;
  logic [9:0]  read_gray;

  for (genvar i = 0; i < 10; i++) begin : read_pointer_sync
    sync_bit bit_sync (
      .clk (write_clk),
      .rst (write_rst),
      .in  (read_gray[i]),
      .out (read_gray_sync[i])
    );
  end

  assign marker_base = rollback ? commit_pointer : work_pointer;

  always_ff @(posedge write_clk)
    if (write_hold) begin
      work_pointer   <= '0;
      commit_pointer <= '0;
      commit_gray    <= '0;
      space          <= '0;
    end else begin
      if (marker) begin
        work_pointer   <= marker_base + 11'd2;
        commit_pointer <= marker_base + 11'd2;
      end else if (rollback) begin
        work_pointer <= commit_pointer;
      end else begin
        if (write)  work_pointer   <= work_pointer + 11'd1;
        if (commit) commit_pointer <= work_pointer;
      end
      commit_gray <= to_gray(commit_pointer[10:1]);
      space       <= 11'(WORDS) - (work_pointer - {from_gray(read_gray_sync), 1'b0});
    end

  always_ff @(posedge write_clk) begin
    if (marker && !write_hold) begin
      even_bank[marker_base[9:1]] <= {40'd0, marker_data};
      odd_bank[marker_base[9:1]]  <= {5'b10000, 64'd0};
    end else if (write && !write_hold) begin
      if (work_pointer[0]) odd_bank[work_pointer[9:1]]  <= {write_tags, write_data};
      else                 even_bank[work_pointer[9:1]] <= write_data;
    end
  end

  // read side, first word fall through
  logic [9:0]  read_pointer;
  logic [9:0]  write_gray_sync;
  logic        fetch;
  logic        fetched;
  logic [63:0] even_word;
  logic [68:0] odd_word;

  for (genvar i = 0; i < 10; i++) begin : write_pointer_sync
    sync_bit bit_sync (
      .clk (read_clk),
      .rst (read_rst),
      .in  (commit_gray[i]),
      .out (write_gray_sync[i])
    );
  end

  // The decoded write pointer is registered to keep the Gray decode out of
  // the fetch path. Words committed a cycle earlier are seen a cycle later.
  logic [9:0] write_pointer_seen;

  always_ff @(posedge read_clk)
    if (read_hold) write_pointer_seen <= '0;
    else           write_pointer_seen <= from_gray(write_gray_sync);

  // skid pair
  // The fetched pair moves to the skid whenever the skid is empty, so the
  // fetch and the read pointer never wait on pair_ready. pair_ready only
  // decides whether the skid fills or empties.
  logic                skid_valid;
  ingress_pair_t       skid;
  ingress_pair_t       fetched_pair;

  assign fetched_pair = {odd_word[68:64], odd_word[63:0], even_word};

  // the held pair is dropped in the first cycle of a flush, before the
  // registers below have seen the hold
  assign pair_valid = (fetched || skid_valid) && !read_hold;
  assign pair       = skid_valid ? skid : fetched_pair;

  assign fetch = !read_hold && read_pointer != write_pointer_seen && (!fetched || !skid_valid);

  always_ff @(posedge read_clk)
    if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
      fetched      <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (fetch) read_pointer <= read_pointer + 10'd1;
      read_gray  <= to_gray(read_pointer + (fetch ? 10'd1 : 10'd0));
      fetched    <= fetch || fetched && skid_valid;
      skid_valid <= skid_valid ? !pair_ready : fetched && !pair_ready;
    end

  always_ff @(posedge read_clk)
    if (!skid_valid) skid <= fetched_pair;

  always_ff @(posedge read_clk)
    if (fetch) begin
      even_word <= even_bank[read_pointer[8:0]];
      odd_word  <= odd_bank[read_pointer[8:0]];
    end

endmodule
