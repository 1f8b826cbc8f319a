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

  // read_gray always holds the Gray code of read_pointer, so the fetch
  // compares the two Gray codes and the write pointer is never decoded on
  // this side
  // two output slots, read in turn
  // The pair is handed over from a register, since the block RAM output is
  // too late for the parser. A fetched pair is placed whenever the write slot
  // is free, so the fetch never waits on pair_ready, and a take only moves
  // the read slot, so pair_ready drives a few registers and no data enable.
  ingress_pair_t       slot [2];
  logic [1:0]          slot_valid;
  logic                read_slot, write_slot;
  logic                place, take;
  ingress_pair_t       fetched_pair;

  assign fetched_pair = {odd_word[68:64], odd_word[63:0], even_word};

  // the held pair is dropped in the first cycle of a flush, before the
  // registers below have seen the hold
  assign pair_valid = slot_valid[read_slot] && !read_hold;
  assign pair       = slot[read_slot];
  assign take       = slot_valid[read_slot] && pair_ready;
  assign place      = fetched && !slot_valid[write_slot];

  assign fetch = !read_hold && read_gray != write_gray_sync && (!fetched || !slot_valid[write_slot]);

  always_ff @(posedge read_clk)
    if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
      fetched      <= 1'b0;
      slot_valid   <= '0;
      read_slot    <= 1'b0;
      write_slot   <= 1'b0;
    end else begin
      if (fetch) read_pointer <= read_pointer + 10'd1;
      read_gray <= to_gray(read_pointer + (fetch ? 10'd1 : 10'd0));
      fetched   <= fetch || fetched && !place;
      if (place) write_slot <= !write_slot;
      if (take)  read_slot  <= !read_slot;
      for (int s = 0; s < 2; s++)
        slot_valid[s] <= place && write_slot == 1'(s) || slot_valid[s] && !(take && read_slot == 1'(s));
    end

  always_ff @(posedge read_clk)
    for (int s = 0; s < 2; s++)
      if (place && write_slot == 1'(s)) slot[s] <= fetched_pair;

  always_ff @(posedge read_clk)
    if (fetch) begin
      even_word <= even_bank[read_pointer[8:0]];
      odd_word  <= odd_bank[read_pointer[8:0]];
    end

endmodule
