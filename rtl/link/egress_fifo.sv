// Frames are cut on the write side, where up to two words arrive a cycle, and
// each complete frame is described by one entry of a small descriptor queue.
// The read side sees only whole frames, so it can send a header with the
// right length before the payload.
module egress_fifo
  import c2r_pkg::*;
(
  // core_clk write side
  input  logic               write_clk,
  input  logic               write_rst,
  input  logic               flush,
  output logic               flushing,
  input  logic [1:0]         write,
  input  egress_word_t       write_word [2],
  output logic               almost_full,
  input  logic               units_restart,
  output logic [8:0]         units_written,

  // tx_sclk read side
  input  logic               read_clk,
  input  logic               read_rst,
  output logic               read_hold,
  output logic [8:0]         start_sent,
  output logic               frame_valid,
  output logic               frame_notice,
  output logic               frame_first,
  output logic               frame_last,
  output logic [6:0]         frame_length,
  output logic [15:0]        frame_sequence,
  output logic [8:0]         frame_sent,
  input  logic               frame_take,
  output logic [1:0]         words_ready,
  input  logic               word_read,
  output logic [63:0]        word_data
);

  localparam int WORDS = 1024;
  localparam int DESCRIPTORS = 32;

  // A frame leaves only once it is closed, and 64 words take 32 core cycles
  // to write. The first frame of a batch is closed at the shortest legal
  // length, so that its first block header waits only for the block's first
  // word.
  localparam logic [6:0] FIRST_FRAME_WORDS = 7'd2;

  typedef struct packed {
    logic        notice;
    logic        first;
    logic        last;
    logic [6:0]  length;
    logic [15:0] sequence_number;
    logic [8:0]  sent;
  } descriptor_t;

  function automatic logic [10:0] to_gray(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] from_gray(input logic [10:0] value);
    logic [10:0] result;
    result[10] = value[10];
    for (int i = 9; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [63:0]  even_bank [512];
  logic [63:0]  odd_bank [512];
  descriptor_t  even_descriptors [16];
  descriptor_t  odd_descriptors [16];

  logic write_hold;

  flush_handshake flusher (
    .a_clk   (write_clk),
    .a_rst   (write_rst),
    .a_flush (flush),
    .a_hold  (write_hold),
    .b_clk   (read_clk),
    .b_rst   (read_rst),
    .b_hold  (read_hold)
  );

  assign flushing = write_hold;

  // write side
  logic [10:0]  word_pointer;
  logic [5:0]   descriptor_pointer;
  logic [5:0]   descriptor_gray;
  logic [10:0]  word_gray;
  logic [10:0]  read_word_gray;
  logic [10:0]  read_word_sync;
  logic [5:0]   read_descriptor_gray;
  logic [5:0]   read_descriptor_sync;
  logic         open;
  logic         write_ready;
  descriptor_t  current;

  for (genvar i = 0; i < 11; i++) begin : read_word_synchronizer
    sync_bit bit_sync (
      .clk (write_clk),
      .rst (write_rst),
      .in  (read_word_gray[i]),
      .out (read_word_sync[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : read_descriptor_synchronizer
    sync_bit bit_sync (
      .clk (write_clk),
      .rst (write_rst),
      .in  (read_descriptor_gray[i]),
      .out (read_descriptor_sync[i])
    );
  end

  logic [10:0] words_used;
  logic [5:0]  descriptors_used;

  // Ready is registered with room for the two words and two frames that may
  // be written while it falls. The reset is ORed in directly, because the
  // flush hold reaches write_ready only two cycles into a reset.
  assign words_used       = word_pointer - from_gray(read_word_sync);
  assign descriptors_used = descriptor_pointer - 6'(from_gray({5'd0, read_descriptor_sync}));
  assign almost_full      = !write_ready || write_rst;

  always_ff @(posedge write_clk)
    if (write_hold) write_ready <= 1'b0;
    else            write_ready <= words_used <= 11'(WORDS - 4) && descriptors_used <= 6'(DESCRIPTORS - 4);

  // cut frames from the words of this cycle, in order
  // The length tests of both words compare the registered length with
  // constants, so no increment lies ahead of the cut and the unit count.
  logic         next_open [3];
  descriptor_t  next_current [3];
  logic         closes [2];
  descriptor_t  closed [2];
  logic [8:0]   next_units [3];
  logic [1:0]   increment [2];
  logic [2:0]   added [2];
  logic         at_first [2], at_notice [2], at_full [2], over_unit [2];
  logic [8:0]   units_plus [5];

  // The sums are formed from the register alone and the cut only selects
  // one, because the writes arrive late from the egress builder.
  always_comb
    for (int step = 0; step < 5; step++) units_plus[step] = units_written + 9'(step);

  always_comb begin
    // word 1 sees the length after word 0 when word 0 was written
    for (int k = 0; k < 2; k++) begin
      logic after_first;
      after_first  = k == 1 && write[0] && write_ready;
      at_first[k]  = after_first ? (open ? current.length == FIRST_FRAME_WORDS - 7'd2 : FIRST_FRAME_WORDS == 7'd2)
                                 : current.length == FIRST_FRAME_WORDS - 7'd1;
      at_notice[k] = after_first ? open && current.length == 7'd6 : current.length == 7'd7;
      at_full[k]   = after_first ? open && current.length == 7'd62 : current.length == 7'd63;
      over_unit[k] = after_first ? open && current.length >= 7'd31 : current.length >= 7'd32;
    end

    next_open[0]    = open;
    next_current[0] = current;
    next_units[0]   = units_written;
    for (int k = 0; k < 2; k++) begin
      next_open[k+1]    = next_open[k];
      next_current[k+1] = next_current[k];
      closes[k]         = 1'b0;
      closed[k]         = next_current[k];
      increment[k]      = 2'd0;
      if (write[k] && write_ready) begin
        if (!next_open[k]) begin
          next_current[k+1].notice          = write_word[k].notice;
          next_current[k+1].first           = !write_word[k].notice && write_word[k].first;
          next_current[k+1].last            = 1'b0;
          next_current[k+1].length          = 7'd1;
          next_current[k+1].sequence_number = write_word[k].sequence_number;
          next_current[k+1].sent            = next_units[k];
        end else begin
          next_current[k+1].length = next_current[k].length + 7'd1;
        end
        next_current[k+1].last = !write_word[k].notice && write_word[k].last;
        closes[k] = write_word[k].last
                 || !write_word[k].notice && next_open[k] && (next_current[k+1].first ? at_first[k] : at_full[k])
                 || write_word[k].notice && next_open[k] && at_notice[k];
        closed[k]       = next_current[k+1];
        next_open[k+1]  = !closes[k];
        if (closes[k] && !write_word[k].notice)
          increment[k] = next_open[k] && over_unit[k] ? 2'd2 : 2'd1;
      end
      added[k]        = k == 0 ? 3'(increment[0]) : 3'(increment[0]) + 3'(increment[1]);
      next_units[k+1] = units_plus[added[k]];
    end
  end

  always_ff @(posedge write_clk)
    if (write_hold) begin
      word_pointer       <= '0;
      descriptor_pointer <= '0;
      descriptor_gray    <= '0;
      word_gray          <= '0;
      open               <= 1'b0;
      current            <= '0;
      if (units_restart) units_written <= '0;
    end else begin
      word_pointer       <= word_pointer + (write_ready ? 11'(write[0]) + 11'(write[1]) : 11'd0);
      descriptor_pointer <= descriptor_pointer + 6'(closes[0]) + 6'(closes[1]);
      descriptor_gray    <= 6'(to_gray({5'd0, descriptor_pointer}));
      word_gray          <= to_gray(word_pointer);
      open               <= next_open[2];
      current            <= next_current[2];
      units_written      <= next_units[2];
    end

  // word k of a cycle lands in bank (pointer + k) mod 2
  logic [9:0] second_pointer;
  logic [4:0] descriptor_second;

  assign second_pointer    = word_pointer[9:0] + 10'(write[0]);
  assign descriptor_second = descriptor_pointer[4:0] + 5'(closes[0]);

  always_ff @(posedge write_clk)
    if (write_ready) begin
      if (write[0]) begin
        if (word_pointer[0]) odd_bank[word_pointer[9:1]]  <= write_word[0].data;
        else                 even_bank[word_pointer[9:1]] <= write_word[0].data;
      end
      if (write[1]) begin
        if (second_pointer[0]) odd_bank[second_pointer[9:1]]  <= write_word[1].data;
        else                   even_bank[second_pointer[9:1]] <= write_word[1].data;
      end
    end

  // Descriptors are written a cycle after their cut, so the unit sums of the
  // cut do not feed the LUT RAM. The write lands on the edge that registers
  // the pointer's Gray code, and the read side sees that code only through
  // its synchronizer. The two descriptors of a cycle always go to different
  // banks, so each bank gets one registered write.
  logic [1:0]  descriptor_write;
  logic [3:0]  descriptor_address [2];
  descriptor_t descriptor_data [2];

  always_ff @(posedge write_clk)
    for (int parity = 0; parity < 2; parity++) begin
      descriptor_write[parity] <= 1'b0;
      if (!write_hold && closes[0] && descriptor_pointer[0] == parity[0]) begin
        descriptor_write[parity]   <= 1'b1;
        descriptor_address[parity] <= descriptor_pointer[4:1];
        descriptor_data[parity]    <= closed[0];
      end else if (!write_hold && closes[1] && descriptor_second[0] == parity[0]) begin
        descriptor_write[parity]   <= 1'b1;
        descriptor_address[parity] <= descriptor_second[4:1];
        descriptor_data[parity]    <= closed[1];
      end
    end

  always_ff @(posedge write_clk) begin
    if (descriptor_write[0]) even_descriptors[descriptor_address[0]] <= descriptor_data[0];
    if (descriptor_write[1]) odd_descriptors[descriptor_address[1]]  <= descriptor_data[1];
  end

  // read side
  logic [10:0] fetch_pointer;
  logic [10:0] fetch_gray;
  logic [10:0] write_word_sync;
  logic [10:0] write_word_seen;
  logic [5:0]  read_descriptor_pointer;
  logic [5:0]  write_descriptor_sync;
  descriptor_t head;
  logic        load;

  for (genvar i = 0; i < 6; i++) begin : descriptor_synchronizer
    sync_bit bit_sync (
      .clk (read_clk),
      .rst (read_rst),
      .in  (descriptor_gray[i]),
      .out (write_descriptor_sync[i])
    );
  end

  // the hold resets every register below, so load need not look at it
  logic       available;
  logic [5:0] write_descriptor_count;

  assign load = (!frame_valid || frame_take) && available;

  always_ff @(posedge read_clk)
    if (read_hold) begin
      available              <= 1'b0;
      write_descriptor_count <= '0;
    end else begin
      write_descriptor_count <= 6'(from_gray({5'd0, write_descriptor_sync}));
      available              <= load ? read_descriptor_pointer + 6'd1 != write_descriptor_count
                                     : read_descriptor_pointer != write_descriptor_count;
    end

  always_ff @(posedge read_clk)
    if (read_hold) begin
      read_descriptor_pointer <= '0;
      read_descriptor_gray    <= '0;
      frame_valid             <= 1'b0;
      head                    <= '0;
      start_sent              <= units_written;
    end else begin
      if (load) begin
        head                    <= read_descriptor_pointer[0] ? odd_descriptors[read_descriptor_pointer[4:1]]
                                                              : even_descriptors[read_descriptor_pointer[4:1]];
        read_descriptor_pointer <= read_descriptor_pointer + 6'd1;
      end
      read_descriptor_gray <= 6'(to_gray({5'd0, read_descriptor_pointer}));
      frame_valid          <= load || frame_valid && !frame_take;
    end

  // Words are fetched ahead into a queue of four, so that the block RAM
  // output only feeds a register and the transmitter reads a register. Four
  // words cover the three cycles from fetch to queue. The head of the queue
  // is the output register, the words behind it wait in LUT RAM, and a word
  // that lands while the head is free and nothing waits goes straight to it.
  for (genvar i = 0; i < 11; i++) begin : word_synchronizer
    sync_bit bit_sync (
      .clk (read_clk),
      .rst (read_rst),
      .in  (word_gray[i]),
      .out (write_word_sync[i])
    );
  end

  logic        fetch;
  logic        fetched;
  logic        fetched_odd;
  logic        landed;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] landing, landing_even, landing_odd;
  logic        landing_from_odd;
  logic [2:0]  queued;
  logic [63:0] head_word;
  logic [63:0] behind [16];
  logic [3:0]  behind_write, behind_read;
  logic        behind_empty, head_free, pass_by;

  assign behind_empty = behind_write == behind_read;
  assign head_free    = queued == 3'd0 || word_read;
  assign pass_by      = landed && head_free && behind_empty;

  // The pointers are compared in Gray code, because yosys maps the decode of
  // the synchronized pointer to a chain of ten LUTs.
  assign fetch = fetch_gray != write_word_seen
              && queued + 3'(fetched) + 3'(landed) - 3'(word_read) < 3'd4;

  always_ff @(posedge read_clk)
    if (read_hold) begin
      fetch_pointer    <= '0;
      fetch_gray       <= '0;
      write_word_seen  <= '0;
      read_word_gray   <= '0;
      fetched          <= 1'b0;
      landed           <= 1'b0;
      queued           <= '0;
      behind_write     <= '0;
      behind_read      <= '0;
    end else begin
      write_word_seen <= write_word_sync;
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 11'd1;
        fetch_gray    <= to_gray(fetch_pointer + 11'd1);
      end
      read_word_gray <= fetch_gray;
      fetched        <= fetch;
      landed         <= fetched;
      queued         <= queued + 3'(landed) - 3'(word_read);
      if (landed && !pass_by)         behind_write <= behind_write + 4'd1;
      if (head_free && !behind_empty) behind_read  <= behind_read + 4'd1;
    end

  // The block RAM outputs are registered before the bank select, because
  // their clock to output leaves too little of the tx_sclk cycle for a LUT.
  assign landing = landing_from_odd ? landing_odd : landing_even;

  // the banks read the fetch address in every cycle, since only the read of
  // a fetch cycle is taken into landing, so the fetch decision does not
  // reach the block RAMs' enables
  always_ff @(posedge read_clk) begin
    if (fetch) fetched_odd <= fetch_pointer[0];
    even_word <= even_bank[fetch_pointer[9:1]];
    odd_word  <= odd_bank[fetch_pointer[9:1]];
    landing_even     <= even_word;
    landing_odd      <= odd_word;
    landing_from_odd <= fetched_odd;
    if (landed && !pass_by) behind[behind_write] <= landing;
    if (head_free && !behind_empty) head_word <= behind[behind_read];
    else if (pass_by)               head_word <= landing;
  end

`ifndef SYNTHESIS
  always_ff @(posedge read_clk)
    if (!read_hold)
      assert (!(word_read && queued == 3'd0)) else $error("egress_fifo: word read from an empty queue");
`endif

  assign word_data      = head_word;
  assign words_ready    = queued > 3'd3 ? 2'd3 : queued[1:0];
  assign frame_notice   = head.notice;
  assign frame_first    = head.first;
  assign frame_last     = head.last;
  assign frame_length   = head.length;
  assign frame_sequence = head.sequence_number;
  assign frame_sent     = head.sent;

endmodule
