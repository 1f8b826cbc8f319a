package front_pkg;

  typedef enum logic [1:0] {
    LANE_PID  = 2'd0,
    LANE_VAR  = 2'd1,
    LANE_RING = 2'd2,
    LANE_NULL = 2'd3
  } lane_op_e;

  // one absorb command a cycle for each metadata lane
  typedef struct packed {
    logic             valid;
    lane_op_e         op;
    logic [8:0]       row;
    logic [7:0]       partition;
    logic [1:0]       column;
    logic [16:0]      end_offset;
    logic [15:0]      length;
    logic             size_out;
    logic             size_read;
    logic [5:0]       rows;
    logic [3:0]       ring_write;
    logic [3:0][8:0]  ring_address;
    logic [3:0][31:0] ring_data;
    logic [3:0][3:0]  ring_enable;
    logic [2:0]       null_plane;
    logic [3:0]       null_byte;
    logic [3:0]       null_columns;
    logic             null_last;
    logic [31:0]      null_bits;
  } lane_cmd_t;

  // checks and offset lengths of an input pair that the parser would
  // otherwise form from the pair itself, made as the pair is written into its
  // input slot
  typedef struct packed {
    logic [3:0] nonzero;
    logic [2:0] offset_bad;
    logic       wrap_bad;
    logic [3:0] partition_bad;
    logic       format_bad;
    logic       header_bad;
    logic [3:0] low_nonzero;
    logic       count_one, count_two;
    logic [3:0][15:0] length;
  } pair_checks_t;

  // row record of a row stream, read in row order during wide and tail sections;
  // origin is relative + tail offset - first offset, so a tail byte at buffer
  // position x goes to origin + x
  typedef struct packed {
    logic [7:0]  partition;
    logic [16:0] relative;
    logic [16:0] end_offset;
    logic [16:0] origin;
  } row_record_t;

  // request to a scatter lane; offset is relative to the block base
  typedef struct packed {
    logic        valid;
    logic [7:0]  partition;
    logic [16:0] offset;
    logic [31:0] data;
    logic [2:0]  length;
  } scatter_req_t;

  // an offset length above 65,535 or below zero, found without a 33-bit
  // subtract. the high halves must be equal with the low half not below, or
  // one apart with the low half below. one apart is high + inverse == 2**16,
  // tested without a carry chain: bit k of high ^ inverse must equal the OR
  // of the two bits k-1, and the OR of bits 15 is the carry out.
  function automatic logic length_bad(input logic [31:0] finish, input logic [31:0] start);
    logic [15:0] high, inverse;
    logic        low_below, same, next;
    high = finish[31:16];
    inverse = ~start[31:16];
    low_below = finish[15:0] < start[15:0];
    same = finish[31:16] == start[31:16];
    next = (high ^ inverse) == {high[14:0] | inverse[14:0], 1'b0} && (high[15] || inverse[15]);
    return !(same && !low_below || next && low_below);
  endfunction

endpackage
