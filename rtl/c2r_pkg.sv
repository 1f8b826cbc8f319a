package c2r_pkg;

  // sizes
  localparam int LANES      = 4;
  localparam int BANKS      = 16;
  localparam int MAX_ROWS   = 2048;
  localparam int MAX_PARTS  = 256;
  localparam int HALF_WORDS = 8192;
  localparam int BANK_WORDS = 512;

  // A set enters the crossbar's centre only while every write queue holds at
  // most WRITE_QUEUE_ROOM entries and at most SETS_TAKEN sets are outstanding.
  localparam int WRITE_QUEUE_DEPTH = 32;
  localparam int WRITE_QUEUE_ROOM  = 16;
  localparam int SETS_TAKEN        = 13;

  // link
  localparam logic [3:0] FRAME_MAGIC   = 4'hA;
  localparam logic [1:0] FRAME_IDLE    = 2'd0;
  localparam logic [1:0] FRAME_DATA    = 2'd1;
  localparam logic [1:0] FRAME_NOTICE  = 2'd2;
  localparam logic [63:0] TRAIN_WORD   = 64'h1111_1111_1111_1111;
  localparam logic [63:0] TRAIN_MARK   = 64'h3333_3333_3333_3333;
  localparam int TRAIN_BURST_WORDS     = 64;
  localparam int CREDIT_UNIT_WORDS     = 32;
  localparam int INGRESS_WINDOW_UNITS  = 8;
  localparam int WORK_GATE_CYCLES      = 94;

  // image formats
  localparam logic [7:0] FORMAT_PARTITION_ID = 8'd1;
  localparam logic [7:0] FORMAT_KEY_HASH     = 8'd2;

  // notice kinds and reasons
  localparam logic [7:0] NOTICE_END   = 8'd1;
  localparam logic [7:0] NOTICE_DROP  = 8'd2;
  localparam logic [7:0] NOTICE_ABORT = 8'd3;

  localparam logic [7:0] REASON_FRAME     = 8'd1;
  localparam logic [7:0] REASON_FORMAT    = 8'd2;
  localparam logic [7:0] REASON_HEADER    = 8'd3;
  localparam logic [7:0] REASON_PARTITION = 8'd4;
  localparam logic [7:0] REASON_OFFSETS   = 8'd5;
  localparam logic [7:0] REASON_OVERSIZE  = 8'd6;
  localparam logic [7:0] REASON_LINK      = 8'd7;
  localparam logic [7:0] REASON_RESET     = 8'd8;
  localparam logic [7:0] REASON_EGRESS    = 8'd9;

  typedef struct packed {
    logic [3:0]  magic;
    logic [1:0]  kind;
    logic [1:0]  image_format;
    logic        first;
    logic        last;
    logic [6:0]  length;
    logic [3:0]  epoch;
    logic [8:0]  grant;
    logic [8:0]  sent;
    logic [15:0] sequence_number;
    logic        trained;
    logic [7:0]  check;
  } frame_header_t;

  // ingress FIFO, core side: one 16-byte batch word a cycle
  typedef struct packed {
    logic         abort;   // marker only: data[15:0] sequence, data[23:16] reason
    logic         first;   // first pair of a batch
    logic         last;    // last pair of a batch
    logic [1:0]   units;   // credit units freed when this pair is read
    logic [127:0] data;
  } ingress_pair_t;

  // scatter lane to crossbar
  typedef struct packed {
    logic        valid;
    logic [15:0] address;  // byte address within the filling half
    logic [2:0]  length;   // 1 to 4 bytes
    logic [31:0] data;     // first byte in [7:0]
  } chunk_t;

  // crossbar to staging bank, one a cycle, always accepted
  typedef struct packed {
    logic        valid;
    logic        half;
    logic [8:0]  word;
    logic [63:0] data;
    logic [7:0]  mask;
  } bank_write_t;

  // the write that is the bank's head in the next cycle
  typedef struct packed {
    logic        valid;
    logic        half;
    logic [8:0]  word;
    logic [7:0]  mask;
  } bank_next_t;

  // egress read of the draining half; the bank clears the word it reads
  typedef struct packed {
    logic        valid;
    logic        half;
    logic [8:0]  word;
  } bank_read_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } bank_data_t;

  // block table entry, written by the cursor engine's prefix sum
  typedef struct packed {
    logic [12:0] start_word;
    logic [16:0] bytes;
    logic [11:0] rows;
  } block_entry_t;

  // egress FIFO, core to tx_sclk
  typedef struct packed {
    logic        notice;  // word of a notice frame
    logic        first;   // first word of a batch's data, or of a notice
    logic        last;    // last word of a batch's data, or of a notice
    logic [15:0] sequence_number;
    logic [63:0] data;
  } egress_word_t;

  function automatic logic [3:0] bank_of(input logic [12:0] word);
    return word[3:0] ^ {word[6:4], word[7]} ^ {word[9:8], word[11:10]} ^ {3'b000, word[12]};
  endfunction

  function automatic logic [6:0] credit_units(input logic [6:0] words);
    return (words + 7'd31) >> 5;
  endfunction

  // x == y + 1 without a carry chain: x + ~y is zero when every sum bit
  // equals the carry into it, and the carry into bit i is then x[i-1] | ~y[i-1]
  function automatic logic word_after(input logic [12:0] x, input logic [12:0] y);
    logic [12:0] sum, carry;
    sum = x ^ ~y;
    carry = {x[11:0] | ~y[11:0], 1'b0};
    return sum == carry;
  endfunction

endpackage
