module batch_parser
  import c2r_pkg::*;
  import front_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  ingress_pair_t       in_pair,
  input  pair_checks_t        in_checks,
  output logic                in_ready,
  output logic [8:0]          partitions,

  output logic                batch_begin,
  output logic [15:0]         batch_begin_sequence,
  input  logic                batch_grant,
  output logic                batch_end,
  output logic                batch_drop,
  output logic [15:0]         batch_drop_sequence,
  output logic [7:0]          batch_drop_reason,
  input  logic                batch_drop_ready,
  output logic                granted,
  output logic                batch_committed,

  output logic                cursor_batch_start,
  input  logic                cursor_rows_done,
  input  logic                bases_valid,
  input  logic                oversize,

  output logic                restart,
  output logic [11:0]         rows,
  output logic [7:0]          prefix_bytes,
  output logic [5:0]          slices,
  output logic [3:0][9:0]     lane_rows,
  output logic [12:0]         fixed_bytes,
  output logic [3:0]          null_bytes,
  output logic [2:0]          variables,

  output lane_cmd_t [3:0]     lane_cmd,
  output logic                section_start,
  output logic [5:0]          complete_before,
  output logic [5:0]          complete_after,
  output logic [1:0]          complete_slices,
  input  logic                groups_space,
  input  logic [1:0]          null_busy,
  output logic [3:0]          emit_enable,
  input  logic [3:0][5:0]     emit_slice,
  input  logic [3:0][8:0]     emit_row,
  input  logic [3:0]          emit_done,
  input  logic [3:0][14:0]    pending,
  input  logic                lanes_idle,

  output logic                stream_start,
  output logic [1:0]          stream_column,
  output logic [3:0]          stream_enable,

  output logic                chunk_start,
  output logic                chunk_tails,
  output logic [6:0]          chunk_width,
  output logic [12:0]         chunk_field_offset,
  output logic [16:0]         chunk_buffer_bytes,
  output logic                chunk_word_valid,
  output logic [127:0]        chunk_word,
  output logic [13:0]         chunk_word_index,
  input  logic                chunk_word_room,
  input  logic                chunk_idle,
  input  logic                scatter_busy,

  output logic [12:0]         work_backlog,
  output logic [5:0]          work_cost,
  output logic signed [7:0]   work_step,
  output logic [13:0]         work_section_words
);

  typedef enum logic [3:0] {
    IDLE, HEADER, DECODE, NEXT, WALK, FINISH, DROPPING, DISCARD
  } state_e;

  typedef enum logic [2:0] {
    SECTION_IDS, SECTION_BITMAP, SECTION_OFFSETS, SECTION_NARROW, SECTION_WIDE, SECTION_VAR, SECTION_END
  } section_e;

  state_e       state;
  section_e     section;

  // header fields
  logic [2:0]   header_word;
  logic         format_ok;
  // the NEXT and DECODE steps that write the section's registers, and the
  // walk state as a flag of its own, written with the state
  logic         next_go, decode_go;
  logic         walking;
  logic [7:0]   var_columns;
  logic [15:0]  sequence_number;
  logic [63:0]  two_bytes;
  logic [63:0]  narrow_mask, wide_mask;
  logic [2:0]   var_nullable_count;
  logic [6:0]   fixed_nullable;
  logic [7:0]   narrow_bytes;
  logic [12:0]  wide_bytes;
  logic         header_error;
  logic         first_failed, fifth_failed, head_nonzero;
  logic         header_taken;
  logic [2:0]   taken_word;

  logic [127:0] word;
  assign word = in_pair.data;

  // credit units are counted by credit control as the pair is read
  logic unused_units;
  assign unused_units = ^in_pair.units;

  function automatic logic [7:0] byte_at(input logic [127:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic width_ok(input logic [6:0] width);
    return width == 7'd1 || width == 7'd2 || (width >= 7'd4 && width <= 7'd64 && width[1:0] == 2'b00);
  endfunction

  // descriptors are classified as their header word is taken, and the
  // classes are registered and summed in the next cycle, as a tree, because
  // a chain of sixteen adders does not fit a cycle.
  logic         descriptor_valid;
  logic [1:0]   descriptor_group;
  logic [127:0] descriptor_word;
  logic         words_error;
  logic [15:0]  word_narrow, word_wide;
  logic [7:0]   word_narrow_bytes;
  logic [3:0][6:0] word_wide_quarter;
  logic [4:0]   word_nullable_count;
  // fixed columns in use, one bit a column from the header's column count.
  // the descriptors are classified without it and masked a cycle later by
  // the group of the word taken, so the register loads only while idle and
  // neither the take nor the input word reaches it
  logic [63:0]  columns_used;
  logic [15:0]  columns_taken;
  logic [15:0]  descriptor_bad, descriptor_nonzero, descriptor_narrow;
  logic [15:0]  descriptor_nullable;
  logic [15:0][1:0] descriptor_narrow_value;
  logic [15:0][4:0] descriptor_wide_value;

  function automatic logic [10:0] sum16(input logic [15:0][6:0] value);
    logic [7:0][7:0] first;
    logic [3:0][8:0] second;
    logic [1:0][9:0] third;
    for (int k = 0; k < 8; k++) first[k] = 8'(value[2*k]) + 8'(value[2*k + 1]);
    for (int k = 0; k < 4; k++) second[k] = 9'(first[2*k]) + 9'(first[2*k + 1]);
    for (int k = 0; k < 2; k++) third[k] = 10'(second[2*k]) + 10'(second[2*k + 1]);
    return 11'(third[0]) + 11'(third[1]);
  endfunction

  function automatic logic [15:0][6:0] narrow_class(input logic [127:0] value, input logic [15:0] used);
    for (int i = 0; i < 16; i++)
      narrow_class[i] = used[i] && value[8*i +: 7] <= 7'd2 ? 7'(value[8*i +: 2]) : 7'd0;
  endfunction

  function automatic logic [15:0][6:0] wide_class(input logic [127:0] value, input logic [15:0] used);
    for (int i = 0; i < 16; i++)
      wide_class[i] = used[i] && value[8*i +: 7] > 7'd2 ? 7'(value[8*i + 2 +: 5]) : 7'd0;
  endfunction

  function automatic logic [15:0][6:0] nullable_class(input logic [127:0] value, input logic [15:0] used);
    for (int i = 0; i < 16; i++)
      nullable_class[i] = 7'(used[i] && value[8*i + 7]);
  endfunction

  // the classes of the descriptors of the word being taken. an unused
  // descriptor must be zero, and a zero descriptor adds nothing to the sums,
  // so only the narrow mask and the error need the column mask.
  always_ff @(posedge clk) begin
    columns_taken <= columns_used[16 * 2'(header_word - 3'd1) +: 16];
    for (int i = 0; i < 16; i++) begin
      logic [7:0] descriptor;
      descriptor = byte_at(word, i);
      descriptor_bad[i] <= !width_ok(descriptor[6:0]);
      descriptor_nonzero[i] <= descriptor != 8'd0;
      descriptor_narrow[i] <= descriptor[6:0] <= 7'd2;
      word_wide[i] <= descriptor[6:0] > 7'd2;
      descriptor_narrow_value[i] <= descriptor[6:0] <= 7'd2 ? descriptor[1:0] : 2'd0;
      descriptor_wide_value[i] <= descriptor[6:0] > 7'd2 ? descriptor[6:2] : 5'd0;
      descriptor_nullable[i] <= descriptor[7];
    end
  end

  assign word_narrow = descriptor_narrow & columns_taken;

  always_comb begin
    logic [15:0][6:0] narrow_value, wide_value, nullable_value;
    for (int i = 0; i < 16; i++) begin
      narrow_value[i] = 7'(descriptor_narrow_value[i]);
      wide_value[i] = 7'(descriptor_wide_value[i]);
      nullable_value[i] = 7'(descriptor_nullable[i]);
    end
    words_error = |(descriptor_bad & columns_taken) || |(descriptor_nonzero & ~columns_taken);
    word_narrow_bytes = 8'(sum16(narrow_value));
    for (int k = 0; k < 4; k++)
      word_wide_quarter[k] = 7'(wide_value[4*k]) + 7'(wide_value[4*k + 1]) + 7'(wide_value[4*k + 2]) +
                             7'(wide_value[4*k + 3]);
    word_nullable_count = 5'(sum16(nullable_value));
  end

  // the byte sums and the nullable count of a word are registered once more
  // before they are added up, since they are read only in DECODE
  logic        sum_valid;
  logic [7:0]  sum_narrow_bytes;
  logic [12:0] sum_wide_bytes;
  logic [4:0]  sum_nullable;

  // the wide bytes, the widest sum, take one register stage more as
  // quarters of four descriptors. they are still added two cycles before
  // DECODE when the header words arrive back to back.
  logic            wide_valid;
  logic [3:0][6:0] wide_quarter;

  always_ff @(posedge clk) begin
    sum_valid <= !rst && descriptor_valid;
    sum_narrow_bytes <= word_narrow_bytes;
    wide_quarter <= word_wide_quarter;
    sum_wide_bytes <= {11'(wide_quarter[0]) + 11'(wide_quarter[1]) + 11'(wide_quarter[2]) + 11'(wide_quarter[3]),
                       2'b00};
    wide_valid <= !rst && sum_valid;
    sum_nullable <= word_nullable_count;
  end

  // checks of word 0 and word 5, from the checks made as the pair entered
  // its slot
  logic first_error, first_format_error;
  logic fifth_error;

  assign first_format_error = in_checks.format_bad;
  assign first_error = in_checks.header_bad;

  always_comb begin
    fifth_error = in_checks.nonzero[3:1] != 3'd0;
    for (int c = 0; c < 4; c++)
      if (in_checks.low_nonzero[c] || 8'(c) >= var_columns && word[8*c + 7]) fifth_error = 1'b1;
  end

  // derived sizes, registered in two steps. the nullable flags of word 5 and
  // the registered nullable count of word 4 are there two cycles before
  // DECODE at the earliest, and the byte sums of word 4 one cycle before, so
  // the sizes are ready in DECODE. the total takes a word's registered count
  // in the cycle before it is added to the fixed count.
  logic [6:0]  nullable_count;
  logic [6:0]  nullable_total;
  logic [3:0]  null_count_bytes;
  logic [7:0]  prefix_total;
  logic        sums_taken;

  assign sums_taken = sum_valid && (state == HEADER || state == DECODE);

  assign nullable_count = fixed_nullable + (sums_taken ? 7'(sum_nullable) : 7'd0) + 7'(var_nullable_count);

  always_ff @(posedge clk) begin
    nullable_total <= nullable_count;
    null_count_bytes <= 4'((nullable_total + 7'd7) >> 3);
    prefix_total <= 8'((nullable_total + 7'd7) >> 3) + {var_columns[6:0], 1'b0} + narrow_bytes;
  end

  // section walk state
  logic [13:0]  section_words;
  logic [13:0]  word_index;
  logic [6:0]   section_index;
  // the index after the section's own and whether a section of the same
  // kind follows at it, registered with the section for the next choice
  logic [6:0]   index_after;
  logic         index_more;
  logic [6:0]   width;
  logic [7:0]   fill;
  logic [3:0]   place;
  logic [12:0]  field_offset;
  logic [12:0]  wide_done;
  logic [3:0][16:0] buffer_bytes;
  logic [32:0]  words_left;
  logic         seen_equal, seen_reached, seen_near;
  logic         walk_take, take_bitmap, take_quad, take_ring;
  logic         section_last_word;

  // the section that gives the cursor engine its rows, set with the section
  // so the group queue stall starts at a register
  logic         sizes_section;
  logic         fault_pending;
  logic         chunk_offer, chunker_empty;
  logic [7:0]   fault_reason;
  logic         fault_discard;
  logic         last_seen;
  logic         prefix_pending;
  logic         bases_seen;

  logic         oversize_seen;

  // bases seen without oversize, a register of its own for the parser and
  // one copy for each lane, each kept on its own process so that Yosys does
  // not merge them and the placer can put each beside its lane
  logic         bases_usable, usable_next;
  logic [3:0]   lane_usable;

  assign stream_enable = lane_usable;
  assign emit_enable = lane_usable;

  function automatic logic [5:0] complete_of(input logic [7:0] bytes_filled, input logic [7:0] prefix);
    return bytes_filled >= prefix ? 6'((prefix + 8'd3) >> 2) : 6'(bytes_filled >> 2);
  endfunction

  // lowest set bit, 64 when none, found in groups of 16 to keep it shallow
  function automatic logic [6:0] first_of(input logic [63:0] mask);
    logic [3:0][3:0] low;
    logic [3:0]      any;
    logic [6:0]      found;
    for (int g = 0; g < 4; g++) begin
      any[g] = mask[16*g +: 16] != 16'd0;
      low[g] = '0;
      for (int j = 15; j >= 0; j--)
        if (mask[16*g + j]) low[g] = 4'(j);
    end
    found = 7'd64;
    for (int g = 3; g >= 0; g--)
      if (any[g]) found = {1'b0, 2'(g), low[g]};
    return found;
  endfunction

  // the next section is chosen in three register stages while the current
  // section is walked, so NEXT waits until choice_age reaches 3.
  section_e    search_section, pick_section, next_section;
  logic [6:0]  search_index, pick_index, next_index;
  logic [6:0]  pick_width;
  logic [1:0]  choice_age;
  logic [6:0]  narrow_first, wide_first;

  // the first columns left are registered, so they follow a mask change one
  // cycle late, still two cycles before the choice is taken
  always_ff @(posedge clk) begin
    narrow_first <= first_of(narrow_mask);
    wide_first <= first_of(wide_mask);
  end

  always_comb begin
    logic [6:0] narrow_next, wide_next;
    section_e   found_section;
    logic [6:0] found_index;
    found_section = SECTION_END;
    found_index = '0;
    narrow_next = narrow_first;
    wide_next = wide_first;
    case (section)
      SECTION_IDS: begin
        if (nullable_total != 7'd0) found_section = SECTION_BITMAP;
        else if (var_columns != 8'd0) found_section = SECTION_OFFSETS;
        else if (narrow_next != 7'd64) begin found_section = SECTION_NARROW; found_index = narrow_next; end
        else if (wide_next != 7'd64) begin found_section = SECTION_WIDE; found_index = wide_next; end
      end
      SECTION_BITMAP: begin
        if (index_more) begin found_section = SECTION_BITMAP; found_index = index_after; end
        else if (var_columns != 8'd0) found_section = SECTION_OFFSETS;
        else if (narrow_next != 7'd64) begin found_section = SECTION_NARROW; found_index = narrow_next; end
        else if (wide_next != 7'd64) begin found_section = SECTION_WIDE; found_index = wide_next; end
      end
      SECTION_OFFSETS: begin
        if (index_more) begin found_section = SECTION_OFFSETS; found_index = index_after; end
        else if (narrow_next != 7'd64) begin found_section = SECTION_NARROW; found_index = narrow_next; end
        else if (wide_next != 7'd64) begin found_section = SECTION_WIDE; found_index = wide_next; end
        else found_section = SECTION_VAR;
      end
      SECTION_NARROW: begin
        if (narrow_next != 7'd64) begin found_section = SECTION_NARROW; found_index = narrow_next; end
        else if (wide_next != 7'd64) begin found_section = SECTION_WIDE; found_index = wide_next; end
        else if (var_columns != 8'd0) found_section = SECTION_VAR;
      end
      SECTION_WIDE: begin
        if (wide_next != 7'd64) begin found_section = SECTION_WIDE; found_index = wide_next; end
        else if (var_columns != 8'd0) found_section = SECTION_VAR;
      end
      SECTION_VAR: begin
        if (index_more) begin found_section = SECTION_VAR; found_index = index_after; end
      end
      default: found_section = SECTION_END;
    endcase
    search_section = found_section;
    search_index = found_index;
  end

  // a narrow column keeps a flag for 2 bytes, and a wide column the code
  // width / 4 mod 16 in distributed RAM, one memory for each descriptor place
  // of a header word. both widths are read beside the search and one is taken
  // after the register, because the code select behind the section choice did
  // not fit the cycle. the width matters for narrow and wide sections only.
  logic [6:0]       narrow_width, wide_width;
  logic [15:0][3:0] wide_codes;
  logic             codes_write;

  assign codes_write = !rst && descriptor_valid && (state == HEADER || state == DECODE);

  for (genvar i = 0; i < 16; i++) begin : wide_code_stores
    logic [3:0] memory [4];

    always_ff @(posedge clk) begin
      if (codes_write) memory[descriptor_group] <= descriptor_word[8*i + 2 +: 4];
    end

    assign wide_codes[i] = memory[wide_first[5:4]];
  end

  // a code of 0 stands for 64 bytes, so no increment follows the code select
  // into the register
  always_ff @(posedge clk) begin
    pick_section <= search_section;
    pick_index <= search_index;
    narrow_width <= two_bytes[narrow_first[5:0]] ? 7'd2 : 7'd1;
    wide_width <= {wide_codes[wide_first[3:0]] == 4'd0, wide_codes[wide_first[3:0]], 2'b00};
  end

  assign pick_width = pick_section == SECTION_NARROW ? narrow_width : wide_width;

`ifndef SYNTHESIS
  logic [3:0] codes_stored [4][16];
  logic [6:0] wide_width_stored;

  always_ff @(posedge clk) begin
    if (codes_write)
      for (int i = 0; i < 16; i++) codes_stored[descriptor_group][i] <= 4'((descriptor_word[8*i +: 7] >> 2) - 7'd1);
    wide_width_stored <= {codes_stored[wide_first[5:4]][wide_first[3:0]] + 5'd1, 2'b00};
    if (!rst && state inside {DECODE, NEXT, WALK, FINISH})
      assert (wide_width == wide_width_stored)
        else $error("batch_parser: wide width %0d differs from the stored code's %0d", wide_width, wide_width_stored);
  end
`endif

  // size of the chosen section
  logic [13:0] next_words, fixed_words;
  logic [18:0] wide_product;
  logic [6:0]  next_width;
  logic [7:0]  next_fill;

  // The row count's word counts are registered a cycle after the count, which
  // is written at the first header word, many cycles before a section is
  // picked. Synthesis otherwise shares their adders with the group unit's.
  logic [13:0] bitmap_words, offset_words, bit_words, byte_words;

  always_ff @(posedge clk) begin
    bitmap_words <= 14'((14'(rows) + 14'd127) >> 7);
    offset_words <= 14'((13'(rows) + 13'd4) >> 2);
    bit_words <= 14'((14'(rows) + 14'd15) >> 4);
    byte_words <= 14'((14'(rows) + 14'd7) >> 3);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state inside {DECODE, NEXT, WALK, FINISH})
      assert (bitmap_words == 14'((14'(rows) + 14'd127) >> 7) && offset_words == 14'((13'(rows) + 13'd4) >> 2) &&
              bit_words == 14'((14'(rows) + 14'd15) >> 4) && byte_words == 14'((14'(rows) + 14'd7) >> 3))
        else $error("batch_parser: registered word counts differ from the row count in state %0d", state);
`endif

  // whether the size is nonzero is found from the row count and the width
  // alone, so the flag does not wait for the multiplier
  always_ff @(posedge clk) begin
    logic [13:0] words;
    // the wide column's product is registered from the registered width, and
    // its word count is found as the section starts; a narrow column's words
    // are a shift of the row count
    wide_product <= 19'(rows) * 19'(wide_width);
    next_section <= pick_section;
    next_index <= pick_index;
    next_width <= pick_width;
    next_fill <= fill;
    words = '0;
    case (pick_section)
      SECTION_BITMAP: begin
        words = bitmap_words;
        if (pick_index + 7'd1 == nullable_total) next_fill <= 8'(null_count_bytes);
        else if (pick_index[2:0] == 3'd7) next_fill <= 8'((pick_index + 7'd1) >> 3);
      end
      SECTION_OFFSETS: begin
        words = offset_words;
        next_fill <= 8'(null_count_bytes) + {pick_index, 1'b0} + 8'd2;
      end
      SECTION_NARROW: begin
        words = narrow_width == 7'd1 ? bit_words : byte_words;
        next_fill <= fill + 8'(pick_width);
      end
      default: words = '0;
    endcase
    fixed_words <= words;
  end

  // value buffer sizes are known only after the last offset word, and may be
  // read in the next cycle. a size is written while its word waits at the
  // head, not when it is taken, so the write does not follow the stall.
  logic [3:0][13:0] buffer_words;
  logic [3:0]       buffer_filled;
  logic [16:0]      buffer_end;
  logic [13:0]      buffer_end_words;
  logic             buffer_write;
  logic             next_filled;

  assign buffer_end = word[32*rows[1:0] +: 17];
  assign buffer_end_words = 14'((buffer_end + 17'd15) >> 4);

  // the flag takes the whole of offset[N], because the 17-bit size and its
  // round-up wrap from 131,057 bytes on. such a buffer makes the batch
  // oversize, and the walk waits for the bases before it takes a buffer word,
  // so only the flag must be right. the word that holds offset[N] is the
  // section's last.
  logic buffer_end_filled;
  assign buffer_end_filled = in_checks.nonzero[rows[1:0]];
  assign buffer_write = walking && section == SECTION_OFFSETS && in_valid && !in_pair.abort &&
                        !in_pair.first && section_last_word;

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer_bytes[section_index[1:0]] <= buffer_end;
      buffer_words[section_index[1:0]] <= buffer_end_words;
      buffer_filled[section_index[1:0]] <= buffer_end_filled;
    end
  end

  // whether the chosen section has words is registered with the choice, so
  // the drop checks of NEXT start at registers. a value buffer size written
  // in the same cycle is taken as it is written.
  logic filled_stored, filled_bypass;

  always_comb begin
    case (pick_section)
      SECTION_VAR: filled_stored = buffer_filled[pick_index[1:0]];
      SECTION_BITMAP: filled_stored = rows != 12'd0;
      SECTION_OFFSETS: filled_stored = 1'b1;
      SECTION_NARROW, SECTION_WIDE: filled_stored = rows != 12'd0 && pick_width != 7'd0;
      default: filled_stored = 1'b0;
    endcase
  end

  assign filled_bypass = pick_section == SECTION_VAR && section_index[1:0] == pick_index[1:0] && buffer_write;

  always_ff @(posedge clk) next_filled <= filled_bypass ? buffer_end_filled : filled_stored;

  assign next_words = next_section == SECTION_VAR ? buffer_words[next_index[1:0]] :
                      next_section == SECTION_WIDE ? 14'((wide_product + 19'd15) >> 4) : fixed_words;

  // a one-word wide section holds 1 to 16 bytes, which is checked on the
  // product itself to keep the round-up's carry chain off the last-word flag
  logic next_single;

  always_comb
    case (next_section)
      SECTION_VAR: next_single = buffer_words[next_index[1:0]] == 14'd1;
      SECTION_WIDE: next_single = wide_product[18:5] == '0 &&
                                  (wide_product[4] ? wide_product[3:0] == 4'd0 : wide_product[3:0] != 4'd0);
      default: next_single = fixed_words == 14'd1;
    endcase

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) assert (next_single == (next_words == 14'd1))
      else $error("batch_parser: one-word flag differs from the next section's words %0d", next_words);
`endif

  always_ff @(posedge clk) begin
    if (rst || state == DECODE || (state == NEXT && choice_age == 2'd3 && chunker_empty)) choice_age <= '0;
    else if (choice_age != 2'd3) choice_age <= choice_age + 2'd1;
  end

  // lane commands for the word at the head of the ingress FIFO
  logic [1:0]  place_next;
  lane_cmd_t [3:0] lane_raw;
  logic        issue;

  assign place_next = place[3:2] + 2'(place[1:0] == 2'b11);

  // last ring slice of a narrow section, the slice it reuses and the
  // one-byte width, set with the section so the ring stall starts at registers
  logic       ring_wraps;
  logic       ring_stall;
  logic [5:0] ring_reuse;
  logic       single_bytes;
  logic [3:0][3:0] narrow_used;

  // rows of each lane in a narrow word, from the rows left from the word's
  // first row, which are counted down two words ahead, compared with the
  // small row offsets
  function automatic logic [3:0][3:0] narrow_rows(input logic [12:0] left, input logic single,
                                                  input logic odd);
    logic [3:0][3:0] used;
    logic [4:0]      near;
    if (left[12]) near = '0;
    else if (left[11:5] != 7'd0 || (left[4] && left[3:0] != 4'd0)) near = 5'd16;
    else near = left[4:0];
    used = '0;
    for (int i = 0; i < 4; i++) begin
      if (single) begin
        for (int p = 0; p < 4; p++)
          if (5'(4 * p + i) < near) used[i][p] = 1'b1;
      end else begin
        for (int m = 0; m < 2; m++)
          if (5'(4 * m + i) < near) used[i][{odd, 1'(m)}] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic [5:0] ring_high(input logic [7:0] first, input logic [6:0] bytes);
    return 6'((first + 8'(bytes) - 8'd1) >> 2);
  endfunction

  logic [3:0]  byte_columns;
  logic        byte_last;
  logic        word_stall;
  // the section's kind and the stalls that apply to it, set with the section
  logic        section_fixed, section_chunked;
  logic        stall_groups, stall_ring;
  logic [1:0]  stall_nulls;
  logic [3:0]  partition_bad, offset_bad;
  logic        offset_start_bad;

  // the rows of the word in work are found a word ahead, on the take, from
  // rows left counted down: each lane's rows of a bitmap word, and whether a
  // row of each lane lies in a partition-ID or offsets word. the nullable
  // columns of a null byte are set with the section.
  logic [3:0][5:0]  bitmap_lane_rows;
  logic [13:0]      bitmap_left_after;
  logic [3:0]       quad_more;
  logic             quad_reached, word_nonzero;
  logic [14:0]      quad_left_after;
  logic [8:0]       word_before;

  // a lane holds (r + 3 - i) / 4 of the word's r rows, which is 0 for r <= i
  // and 32 for a full word, so neither case needs a compare
  function automatic logic [3:0][5:0] bitmap_rows_of(input logic [13:0] left);
    logic [3:0][5:0] lane;
    for (int i = 0; i < 4; i++)
      lane[i] = left[13:7] != 7'd0 ? 6'd32 : 6'((8'(left[6:0]) + 8'd3 - 8'(i)) >> 2);
    return lane;
  endfunction

  // fields that the lane reads only under another op are left as they fall, so they need no select
  always_comb begin
    logic [31:0] value [4];
    logic [16:0] finish;
    logic [3:0][15:0] length;
    logic [1:0]  second;
    logic [6:0]  ring_row;
    logic [31:0] low, high;
    partition_bad = '0;
    offset_bad = '0;
    offset_start_bad = 1'b0;
    for (int s = 0; s < 4; s++) value[s] = word[32*s +: 32];
    second = place[1:0] + 2'd1;
    ring_row = single_bytes ? word_index[6:0] : word_index[7:1];

    for (int i = 0; i < 4; i++) begin
      lane_raw[i] = '0;
      case (section)
        SECTION_IDS: lane_raw[i].op = LANE_PID;
        SECTION_BITMAP: lane_raw[i].op = LANE_NULL;
        SECTION_OFFSETS: lane_raw[i].op = LANE_VAR;
        default: lane_raw[i].op = LANE_RING;
      endcase
      lane_raw[i].row = section == SECTION_OFFSETS && i == 3 ? word_before : word_index[8:0];
      lane_raw[i].size_out = sizes_section;

      // partition IDs
      lane_raw[i].partition = value[i][7:0];

      // offsets, lane 3 ends the last row of the previous group
      finish = value[(i + 1) % 4][16:0];
      lane_raw[i].column = section_index[1:0];
      length[i] = in_checks.length[i];
      lane_raw[i].end_offset = finish;
      lane_raw[i].length = length[i];

      // null bits
      lane_raw[i].null_plane = section_index[2:0];
      lane_raw[i].null_byte = section_index[6:3];
      lane_raw[i].null_columns = byte_columns;
      lane_raw[i].null_last = section_last_word && byte_last;
      for (int j = 0; j < 32; j++) lane_raw[i].null_bits[j] = !word[4*j + i];

      // narrow fields. a 2-byte word writes two of the four row bytes of a ring word, and its
      // bytes are placed in both halves because the enables pick the half
      if (single_bytes) begin
        for (int p = 0; p < 4; p++) low[8*p +: 8] = byte_at(word, 4*p + i);
      end else begin
        for (int p = 0; p < 4; p++) low[8*p +: 8] = byte_at(word, 8*p[0] + 2*i);
      end
      for (int p = 0; p < 4; p++) high[8*p +: 8] = byte_at(word, 8*p[0] + 2*i + 1);
      for (int e = 0; e < 4; e++) begin
        lane_raw[i].ring_write[e] = 2'(e) == place[1:0] || (!single_bytes && 2'(e) == second);
        lane_raw[i].ring_data[e] = 2'(e) == second ? high : low;
        lane_raw[i].ring_address[e] = {ring_row, e == 0 && second == 2'd0 ? place_next : place[3:2]};
        lane_raw[i].ring_enable[e] = narrow_used[i];
      end
    end

    case (section)
      SECTION_IDS: begin
        for (int i = 0; i < 4; i++) begin
          if (quad_more[i]) begin
            lane_raw[i].valid = 1'b1;
            partition_bad[i] = in_checks.partition_bad[i];
          end
        end
      end
      SECTION_BITMAP: begin
        for (int i = 0; i < 4; i++) begin
          lane_raw[i].valid = 1'b1;
          lane_raw[i].rows = bitmap_lane_rows[i];
        end
      end
      SECTION_OFFSETS: begin
        for (int i = 0; i < 4; i++) begin
          // lanes 0 to 2 hold rows 4w to 4w+2, lane 3 row 4w-1
          if (i == 3 ? word_nonzero && quad_reached : quad_more[i]) begin
            lane_raw[i].valid = 1'b1;
            lane_raw[i].rows = 6'd1;
            offset_bad[i] = i == 3 ? in_checks.wrap_bad : in_checks.offset_bad[i];
          end
        end
        offset_start_bad = !word_nonzero && in_checks.nonzero[0];
      end
      SECTION_NARROW: begin
        for (int i = 0; i < 4; i++) begin
          lane_raw[i].valid = narrow_used[i] != 4'd0;
          lane_raw[i].rows = 6'(narrow_used[i][0]) + 6'(narrow_used[i][1]) + 6'(narrow_used[i][2]) +
                             6'(narrow_used[i][3]);
        end
      end
      default: ;
    endcase
  end

  // a ring slot is reused only after its older slice has left for every row
  // written. the stall of the word in the next cycle is registered, for the
  // word that stays and for the word after it, from the emit positions of
  // this cycle. the emitters only move forward, so the stall can at worst
  // last one cycle longer than needed. a section that wraps the ring stalls
  // in its first cycle.
  function automatic logic ring_behind(input logic [3:0][5:0] slice, input logic [3:0][8:0] row,
                                       input logic [3:0][3:0] used, input logic [5:0] reuse,
                                       input logic [8:0] high);
    logic behind;
    behind = 1'b0;
    for (int i = 0; i < 4; i++)
      // slice below the reused one, or the reused one up to the word's rows:
      // one compare of slice and row together
      if (used[i] != 4'd0 && {slice[i], row[i]} <= {reuse, high}) behind = 1'b1;
    return behind;
  endfunction

  // the rows of the word after the one in work, its highest lane row and the
  // rows left from the word after that are registers, advanced on the take,
  // so the stall starts at registers and the emit positions
  logic [3:0][3:0] narrow_used_after;
  logic [12:0]     narrow_left_far;
  logic [8:0]      high_row_now, high_row_after;
  logic            stall_stay, stall_after;

  // the same for the first words of a narrow section, 2-byte (0) and 1-byte
  // (1), found from the row count, which is set long before a section starts
  logic [1:0][3:0][3:0] start_used, start_used_after;
  logic [1:0][12:0]     start_left_far;

  // they come from a copy of the row count, a cycle late. yosys merges the
  // copy with the chunker's rows_copy, and the row count is set at the
  // header, several cycles before the first narrow section.
  logic [11:0] rows_narrow;

  always_ff @(posedge clk) begin
    rows_narrow <= rows;
    for (int single = 0; single < 2; single++) begin
      start_used[single] <= narrow_rows({1'b0, rows_narrow}, 1'(single), 1'b0);
      start_used_after[single] <= narrow_rows({1'b0, rows_narrow} - (single == 1 ? 13'd16 : 13'd8), 1'(single), 1'b1);
      start_left_far[single] <= {1'b0, rows_narrow} - (single == 1 ? 13'd32 : 13'd16);
    end
  end

`ifndef SYNTHESIS
  // the start values loaded in the last cycle before a walk, against the
  // row count of that cycle
  logic            start_loaded;
  logic [3:0][3:0] start_used_loaded, start_used_direct, start_after_loaded, start_after_direct;
  logic [12:0]     start_left_loaded, start_left_direct;

  always_ff @(posedge clk) begin
    logic single;
    single = next_width == 7'd1;
    start_loaded <= !rst && !walking;
    start_used_loaded <= single ? start_used[1] : start_used[0];
    start_used_direct <= narrow_rows({1'b0, rows}, single, 1'b0);
    start_after_loaded <= single ? start_used_after[1] : start_used_after[0];
    start_after_direct <= narrow_rows({1'b0, rows} - (single ? 13'd16 : 13'd8), single, 1'b1);
    start_left_loaded <= single ? start_left_far[1] : start_left_far[0];
    start_left_direct <= {1'b0, rows} - (single ? 13'd32 : 13'd16);
    if (!rst && walking && start_loaded && stall_ring)
      assert (start_used_loaded == start_used_direct && start_after_loaded == start_after_direct &&
              start_left_loaded == start_left_direct)
        else $error("batch_parser: narrow start values differ from the row count at the walk start");
  end
`endif

  assign stall_stay = ring_behind(emit_slice, emit_row, narrow_used, ring_reuse, high_row_now);
  assign stall_after = ring_behind(emit_slice, emit_row, narrow_used_after, ring_reuse, high_row_after);

  always_ff @(posedge clk) begin
    if (walking) ring_stall <= ring_wraps && (take_ring ? stall_after : stall_stay);
    else ring_stall <= ring_high(fill, next_width) >= 6'd4;
  end

  // lanes read their stores for the row sizes during the last offsets
  // section from a register, so the read address does not wait on the word
  logic size_reads;

  always_comb begin
    lane_cmd = lane_raw;
    for (int i = 0; i < 4; i++) begin
      if (!issue) lane_cmd[i].valid = 1'b0;
      lane_cmd[i].size_read = size_reads;
    end
  end

  // consumption of the head word. the section's kind and its stall sources
  // are flags set with the section, so the stall is one select of registers
  // and the lanes' null flags, and a chunked word is taken on the chunker's
  // registered room, as the chunker takes it.
  logic walk_word;

  assign word_stall = (stall_groups && !groups_space) || (stall_nulls[0] && null_busy[0]) ||
                      (stall_nulls[1] && null_busy[1]) || (stall_ring && ring_stall);
  assign walk_word = walking && in_valid && !in_pair.abort && !in_pair.first && !fault_pending;
  assign walk_take = walk_word && (section_fixed ? !word_stall :
                                   section_chunked && !stream_start && bases_seen && !oversize_seen && chunk_word_room);
  assign issue = walk_word && section_fixed && !word_stall;


  // a chunked word reaches the chunker a cycle after its take. the chunker's
  // idle flag does not know of the word in flight, so it is added here
  assign chunk_offer = walking && !stream_start && in_valid && !in_pair.abort && !in_pair.first &&
                       !fault_pending && bases_seen && !oversize_seen &&
                       (section == SECTION_WIDE || section == SECTION_VAR);
  assign chunker_empty = chunk_idle && !chunk_word_valid;

  always_ff @(posedge clk) begin
    if (rst || restart) chunk_word_valid <= 1'b0;
    else chunk_word_valid <= chunk_offer && chunk_word_room;
    chunk_word <= in_pair.data;
    chunk_word_index <= word_index;
  end

  assign chunk_tails = section == SECTION_VAR;
  assign chunk_width = width;
  assign chunk_field_offset = field_offset;

  logic take_header;
  assign take_header = (state == IDLE && in_valid && !in_pair.abort && in_pair.first && !prefix_pending) ||
                       (state == HEADER && in_valid && !in_pair.abort && !in_pair.first);

  // a marker ends the discard. the one for the dropped batch is taken, and
  // any other is left for IDLE to report. the marker's sequence is compared
  // in the cycle before it is acted on, from a pair that waits at the head,
  // to keep the compare off the take.
  logic marker_waiting, marker_dropped;

  always_ff @(posedge clk) begin
    marker_waiting <= !rst && in_valid && !in_ready;
    marker_dropped <= in_pair.data[15:0] == batch_drop_sequence;
  end

  always_comb begin
    in_ready = 1'b0;
    case (state)
      IDLE: in_ready = in_valid && (in_pair.abort || !in_pair.first || !prefix_pending);
      HEADER: in_ready = in_valid && !in_pair.first;
      WALK: in_ready = in_valid && !fault_pending && (in_pair.abort || (!in_pair.first && walk_take));
      DISCARD: in_ready = in_valid && !in_pair.first && (!in_pair.abort || marker_waiting && marker_dropped);
      default: in_ready = 1'b0;
    endcase
  end

  // mismatch of the stated length, the last flag and the walk
  logic length_error;
  assign length_error = in_pair.last ? !section_last_word : (seen_near && !section_last_word);

  // a fault of a taken word is registered and the batch is dropped in the
  // next cycle, in which no pair is taken. the checks of the head word and
  // its take are registered apart, so the word's compares and the stalls
  // meet only in the AND below, and each kind of check has its own register.
  logic word_taken, length_failed, partition_failed, offsets_failed;

  always_ff @(posedge clk) begin
    word_taken <= !rst && walk_take && !oversize_seen;
    length_failed <= length_error;
    partition_failed <= section == SECTION_IDS && partition_bad != 4'd0;
    offsets_failed <= section == SECTION_OFFSETS && (offset_bad != 4'd0 || offset_start_bad);
    // only the partition and offset sections check their words, so the reason
    // follows from the section and not from the compares
    fault_reason <= length_error ? REASON_HEADER : section == SECTION_IDS ? REASON_PARTITION : REASON_OFFSETS;
    fault_discard <= !in_pair.last;
  end

  assign fault_pending = word_taken && (length_failed || partition_failed || offsets_failed);

  // drop request
  logic        drop_now;
  logic [7:0]  drop_reason_now;
  logic [15:0] drop_sequence_now;
  logic        drop_discard;

  always_comb begin
    drop_now = 1'b0;
    drop_reason_now = REASON_HEADER;
    drop_sequence_now = sequence_number;
    drop_discard = 1'b1;
    case (state)
      IDLE: if (in_valid && in_pair.abort) begin
        drop_now = 1'b1;
        drop_reason_now = in_pair.data[23:16];
        drop_sequence_now = in_pair.data[15:0];
        drop_discard = 1'b0;
      end else if (in_valid && in_pair.first && in_pair.last && !prefix_pending) begin
        drop_now = 1'b1;
        drop_reason_now = first_format_error ? REASON_FORMAT : REASON_HEADER;
        drop_sequence_now = word[47:32];
        drop_discard = 1'b0;
      end
      HEADER, WALK: begin
        if (in_valid && in_pair.abort) begin
          drop_now = 1'b1;
          drop_reason_now = in_pair.data[23:16];
          drop_sequence_now = in_pair.data[15:0];
          drop_discard = 1'b0;
        end else if (in_valid && in_pair.first) begin
          drop_now = 1'b1;
          drop_reason_now = REASON_FRAME;
          drop_discard = 1'b0;
        end else if (state == HEADER && in_valid && in_pair.last) begin
          drop_now = 1'b1;
          drop_reason_now = !format_ok ? REASON_FORMAT : REASON_HEADER;
          drop_discard = 1'b0;
        end else if (state == WALK && oversize_seen) begin
          drop_now = 1'b1;
          drop_reason_now = REASON_OVERSIZE;
        end
      end
      DECODE: if (!format_ok || header_error || head_nonzero) begin
        drop_now = 1'b1;
        drop_reason_now = !format_ok ? REASON_FORMAT : REASON_HEADER;
      end
      NEXT: if (choice_age != 2'd3) begin
      end else if (next_section == SECTION_END && (!last_seen || !seen_equal)) begin
        drop_now = 1'b1;
        drop_discard = !last_seen;
      end else if (next_section != SECTION_END && next_filled && (last_seen || seen_reached)) begin
        drop_now = 1'b1;
        drop_discard = !last_seen;
      end else if (oversize_seen) begin
        drop_now = 1'b1;
        drop_reason_now = REASON_OVERSIZE;
      end
      FINISH: if (oversize_seen) begin
        drop_now = 1'b1;
        drop_reason_now = REASON_OVERSIZE;
        drop_discard = 1'b0;
      end
      default: ;
    endcase
    if (fault_pending) begin
      drop_now = 1'b1;
      drop_reason_now = fault_reason;
      drop_sequence_now = sequence_number;
      drop_discard = fault_discard;
    end
  end

  // registers of the word in work. they follow the take alone, since after a
  // drop they are set again before they are read.
  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      logic single;
      single = next_width == 7'd1;
      word_index <= '0;
      narrow_used <= single ? start_used[1] : start_used[0];
      narrow_used_after <= single ? start_used_after[1] : start_used_after[0];
      narrow_left_far <= single ? start_left_far[1] : start_left_far[0];
      // whether the word in work is the section's last, set with the section's size
      if (decode_go) section_last_word <= 14'((14'(rows) + 14'd3) >> 2) == 14'd1;
      else if (next_go) section_last_word <= next_single;
      else section_last_word <= section_words == 14'd1;
    end else if (walk_take) begin
      word_index <= word_index + 14'd1;
      narrow_used <= narrow_used_after;
      narrow_used_after <= narrow_rows(narrow_left_far, single_bytes, word_index[0]);
      narrow_left_far <= narrow_left_far - (single_bytes ? 13'd16 : 13'd8);
      section_last_word <= word_index + 14'd2 == section_words;
    end
    if (rst || (state == IDLE && take_header)) last_seen <= 1'b0;
    else if (walk_take) last_seen <= in_pair.last;
  end

  // the bitmap, quad and ring row registers are read only in their own kind
  // of section and are loaded again between sections, so each group advances
  // on a take with only its own section's stalls. this keeps the other stalls
  // and the chunker's room off their enables.
  assign take_bitmap = walk_word && !(stall_nulls[0] && null_busy[0]) && !(stall_nulls[1] && null_busy[1]);
  assign take_quad = walk_word && !(stall_groups && !groups_space);
  assign take_ring = walk_word && !ring_stall;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      bitmap_lane_rows <= bitmap_rows_of(14'(rows));
      bitmap_left_after <= 14'(rows) - 14'd128;
    end else if (take_bitmap) begin
      bitmap_lane_rows <= bitmap_rows_of(bitmap_left_after);
      bitmap_left_after <= bitmap_left_after - 14'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      for (int i = 0; i < 4; i++) quad_more[i] <= rows > 12'(i);
      quad_reached <= 1'b1;
      word_nonzero <= 1'b0;
      quad_left_after <= 15'(rows) - 15'd4;
      word_before <= '1;
    end else if (take_quad) begin
      for (int i = 0; i < 4; i++) quad_more[i] <= $signed(quad_left_after) > $signed(15'(i));
      quad_reached <= !quad_left_after[14];
      word_nonzero <= 1'b1;
      quad_left_after <= quad_left_after - 15'd4;
      word_before <= word_index[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      high_row_now <= next_width == 7'd1 ? 9'd3 : 9'd1;
      high_row_after <= next_width == 7'd1 ? 9'd7 : 9'd3;
    end else if (take_ring) begin
      high_row_now <= high_row_after;
      high_row_after <= high_row_after + (single_bytes ? 9'd4 : 9'd2);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && walking) begin
      if (section == SECTION_BITMAP)
        assert (take_bitmap == walk_take) else $error("batch_parser: bitmap take differs from the walk's take");
      if (section inside {SECTION_IDS, SECTION_OFFSETS})
        assert (take_quad == walk_take) else $error("batch_parser: quad take differs from the walk's take");
      if (section == SECTION_NARROW)
        assert (take_ring == walk_take) else $error("batch_parser: ring take differs from the walk's take");
    end
`endif

  // in the last state no drop but oversize remains, and that is settled with the bases
  assign batch_committed = state == FINISH && granted && bases_seen && !oversize_seen;

  // main sequence
  logic        discard_after;

  // the column count is decoded from the head word in every IDLE cycle, not
  // only on the take, because the take's enable from the input slots did not
  // fit the cycle. the descriptor checks read the register only in HEADER.
  always_ff @(posedge clk) begin
    if (state == IDLE)
      for (int k = 0; k < 64; k++) columns_used[k] <= 8'(k) < byte_at(word, 1);
  end

  always_ff @(posedge clk) begin
    if (rst) descriptor_valid <= 1'b0;
    else descriptor_valid <= state == HEADER && take_header && header_word >= 3'd1 && header_word <= 3'd4;
    descriptor_group <= 2'(header_word - 3'd1);
    descriptor_word <= word;
  end

  // registers of the batch and of the section in work are written on their
  // own conditions, not under the drop: after a drop each is written again
  // before it is read, the lanes and the chunker take the section's values
  // only on the pulses below, and the credit gate reads the section only
  // during the walk. in DECODE, whose outputs other units read, the header
  // checks stand in for the drop. so only the state, the pulses and the
  // reports wait for the drop logic.

  assign next_go = state == NEXT && chunker_empty && choice_age == 2'd3;
  assign decode_go = state == DECODE && format_ok && !header_error && !head_nonzero && !fault_pending;

  // no word is taken in HEADER, so no fault is pending in DECODE. the begin
  // sequence loads without the fault term and the rest of the drop logic,
  // which kept its 16 enables late.
  always_ff @(posedge clk)
    if (!rst && state == DECODE && format_ok && !header_error && !head_nonzero)
      batch_begin_sequence <= sequence_number;

`ifndef SYNTHESIS
  // neither register is reset, so they are compared from the first load after reset on
  logic [15:0] begin_sequence_held;
  logic        begin_sequence_loaded;

  always_ff @(posedge clk) begin
    if (!rst && state == DECODE) assert (!fault_pending) else $error("batch_parser: a fault is pending in DECODE");
    if (rst) begin_sequence_loaded <= 1'b0;
    if (!rst && !(drop_now && state != DROPPING) && state == DECODE) begin
      begin_sequence_held <= sequence_number;
      begin_sequence_loaded <= 1'b1;
    end
    if (!rst && begin_sequence_loaded)
      assert (batch_begin_sequence == begin_sequence_held)
        else $error("batch_parser: begin sequence differs from the one loaded under the drop");
  end
`endif

  // each header check is registered from the head word in every cycle and
  // applied a cycle after the take, since header_error is read only in
  // DECODE. word 7 is taken in the cycle before DECODE, which reads its check.
  always_ff @(posedge clk) begin
    first_failed <= first_error;
    fifth_failed <= fifth_error;
    head_nonzero <= in_checks.nonzero != 4'd0;
    header_taken <= !rst && take_header;
    taken_word <= state == IDLE ? 3'd0 : header_word;
  end

  // a header taken in IDLE clears the flag after the bases of the last batch
  // set it, as in the process below
  assign usable_next = state == IDLE && take_header ? 1'b0 :
                       bases_valid && prefix_pending ? !oversize : bases_usable;

  always_ff @(posedge clk)
    if (rst) bases_usable <= 1'b0;
    else     bases_usable <= usable_next;

  for (genvar i = 0; i < 4; i++) begin : usable_copies
    (* keep *) always_ff @(posedge clk)
      if (rst) lane_usable[i] <= 1'b0;
      else     lane_usable[i] <= usable_next;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) assert (lane_usable[i] == bases_usable) else $error("batch_parser: lane %0d usable copy differs", i);
`endif
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      section <= SECTION_IDS;
      header_word <= '0;
      prefix_pending <= 1'b0;
      bases_seen <= 1'b0;
      oversize_seen <= 1'b0;
      words_left <= '0;
      seen_equal <= 1'b0;
      seen_reached <= 1'b0;
      seen_near <= 1'b0;
      format_ok <= 1'b0;
      header_error <= 1'b0;
      complete_before <= '0;
      complete_after <= '0;
    end else begin
      if (cursor_rows_done) prefix_pending <= 1'b1;
      if (bases_valid && prefix_pending) begin
        prefix_pending <= 1'b0;
        bases_seen <= 1'b1;
        oversize_seen <= oversize;
      end

      // a pair is taken in HEADER, or in WALK as an abort or on the walk's take
      if (state == HEADER ? in_valid && !in_pair.first :
          walking && in_valid && !fault_pending && (in_pair.abort || (!in_pair.first && walk_take))) begin
        words_left <= words_left - 33'd1;
        seen_equal <= words_left == 33'd1;
        seen_reached <= seen_near;
        seen_near <= $signed(words_left) <= 33'sd2;
      end

      if (wide_valid && (state == HEADER || state == DECODE)) wide_bytes <= wide_bytes + sum_wide_bytes;

      if (sums_taken) begin
        narrow_bytes <= narrow_bytes + sum_narrow_bytes;
        fixed_nullable <= fixed_nullable + 7'(sum_nullable);
      end

      if (descriptor_valid && (state == HEADER || state == DECODE)) begin
        for (int i = 0; i < 16; i++) two_bytes[{descriptor_group, 4'(i)}] <= descriptor_word[8*i +: 7] == 7'd2;
        narrow_mask[16 * descriptor_group +: 16] <= word_narrow;
        wide_mask[16 * descriptor_group +: 16] <= word_wide;
        if (words_error) header_error <= 1'b1;
      end

      // a header is taken in IDLE only without an abort, which is the one
      // drop there
      if (state == IDLE && take_header) begin
        header_word <= 3'd1;
        words_left <= {1'b0, word[127:96]} - 33'd1;
        seen_equal <= in_checks.count_one;
        seen_reached <= in_checks.count_one || !in_checks.nonzero[3];
        seen_near <= in_checks.count_two;
        format_ok <= !in_checks.format_bad;
        var_columns <= byte_at(word, 2);
        sequence_number <= word[47:32];
        rows <= word[59:48];
        partitions <= word[72:64];
        header_error <= 1'b0;
        narrow_mask <= '0;
        wide_mask <= '0;
        narrow_bytes <= '0;
        wide_bytes <= '0;
        fixed_nullable <= '0;
        bases_seen <= 1'b0;
        oversize_seen <= 1'b0;
      end

      if (header_taken && (taken_word == 3'd0 && first_failed || taken_word == 3'd5 && fifth_failed ||
                           taken_word == 3'd6 && head_nonzero))
        header_error <= 1'b1;

      if (state == HEADER && take_header) begin
        header_word <= header_word + 3'd1;
        // the nullable variable columns are counted as the word is taken
        if (header_word == 3'd5)
          var_nullable_count <= 3'(8'd0 < var_columns && word[7]) + 3'(8'd1 < var_columns && word[15]) +
                          3'(8'd2 < var_columns && word[23]) + 3'(8'd3 < var_columns && word[31]);
      end

      if (decode_go) begin
        section <= SECTION_IDS;
        sizes_section <= var_columns == 8'd0;
        section_fixed <= 1'b1;
        section_chunked <= 1'b0;
        stall_groups <= var_columns == 8'd0;
        stall_nulls <= '0;
        stall_ring <= 1'b0;
        section_index <= '0;
        index_after <= 7'd1;
        index_more <= 1'b0;
        section_words <= 14'((14'(rows) + 14'd3) >> 2);
        fill <= '0;
        wide_done <= '0;
        prefix_bytes <= prefix_total;
        slices <= 6'((prefix_total + 8'd3) >> 2);
        fixed_bytes <= 13'(prefix_total) + wide_bytes;
        null_bytes <= null_count_bytes;
        variables <= var_columns[2:0];
        for (int i = 0; i < 4; i++) lane_rows[i] <= 10'((rows + 12'd3 - 12'(i)) >> 2);
        complete_before <= '0;
        complete_after <= '0;
        complete_slices <= '0;
      end

      if (next_go) begin
        section <= next_section;
        section_index <= next_index;
        index_after <= next_index + 7'd1;
        index_more <= next_section == SECTION_BITMAP ? next_index + 7'd1 < nullable_total :
                                                       8'(next_index) + 8'd1 < var_columns;
        sizes_section <= next_section == SECTION_OFFSETS && 8'(next_index) + 8'd1 == var_columns;
        section_fixed <= next_section == SECTION_IDS || next_section == SECTION_BITMAP ||
                         next_section == SECTION_OFFSETS || next_section == SECTION_NARROW;
        section_chunked <= next_section == SECTION_WIDE || next_section == SECTION_VAR;
        stall_groups <= next_section == SECTION_OFFSETS && 8'(next_index) + 8'd1 == var_columns;
        stall_nulls <= next_section == SECTION_BITMAP ? (next_index[3] ? 2'b10 : 2'b01) : 2'b00;
        stall_ring <= next_section == SECTION_NARROW;
        if (next_section == SECTION_NARROW) narrow_mask[next_index[5:0]] <= 1'b0;
        if (next_section == SECTION_WIDE) wide_mask[next_index[5:0]] <= 1'b0;
        section_words <= next_words;
        width <= next_width;
        place <= fill[3:0];
        ring_wraps <= ring_high(fill, next_width) >= 6'd4;
        single_bytes <= next_width == 7'd1;
        ring_reuse <= ring_high(fill, next_width) - 6'd4;
        field_offset <= 13'(prefix_bytes) + wide_done;
        if (next_section == SECTION_WIDE) wide_done <= wide_done + 13'(next_width);
        fill <= next_fill;
        complete_before <= complete_of(fill, prefix_bytes);
        complete_after <= complete_of(next_fill, prefix_bytes);
        complete_slices <= 2'(complete_of(next_fill, prefix_bytes) - complete_of(fill, prefix_bytes));
        stream_column <= next_index[1:0];
        // the value buffer's size for the chunker, which reads it at the
        // section's start
        chunk_buffer_bytes <= buffer_bytes[next_index[1:0]];
        // nullable columns of the null byte, from the first column of the byte
        byte_columns <= nullable_total - {next_index[6:3], 3'b000} >= 7'd8 ? 4'd8 :
                        4'(nullable_total - {next_index[6:3], 3'b000});
        byte_last <= next_index[2:0] == 3'd7 || next_index + 7'd1 == nullable_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      walking <= 1'b0;
      batch_begin <= 1'b0;
      granted <= 1'b0;
      batch_end <= 1'b0;
      batch_drop <= 1'b0;
      cursor_batch_start <= 1'b0;
      restart <= 1'b1;
      section_start <= 1'b0;
      stream_start <= 1'b0;
      chunk_start <= 1'b0;
      discard_after <= 1'b0;
      size_reads <= 1'b0;
    end else begin
      batch_end <= 1'b0;
      cursor_batch_start <= 1'b0;
      restart <= 1'b0;
      section_start <= 1'b0;
      stream_start <= 1'b0;
      chunk_start <= 1'b0;

      if (batch_begin && batch_grant) begin
        batch_begin <= 1'b0;
        granted <= 1'b1;
      end

      if (drop_now && state != DROPPING) begin
        state <= DROPPING;
        walking <= 1'b0;
        batch_drop <= 1'b1;
        batch_drop_reason <= drop_reason_now;
        batch_drop_sequence <= drop_sequence_now;
        batch_begin <= 1'b0;
        granted <= 1'b0;
        restart <= 1'b1;
        size_reads <= 1'b0;
        discard_after <= drop_discard && !(in_valid && in_ready && in_pair.last);
      end else begin
        case (state)
          IDLE: if (take_header) begin state <= HEADER; walking <= 1'b0; end
          HEADER: if (take_header && header_word == 3'd7) begin
            state <= DECODE;
            walking <= 1'b0;
            restart <= 1'b1;
          end
          DECODE: begin
            size_reads <= 1'b0;
            batch_begin <= 1'b1;
            cursor_batch_start <= 1'b1;
            state <= WALK;
            walking <= 1'b1;
            section_start <= 1'b1;
          end
          WALK: begin
            if (walk_take) begin
              if (section_last_word) begin
                state <= NEXT;
                walking <= 1'b0;
                size_reads <= 1'b0;
              end
            end
          end
          NEXT: if (chunker_empty && choice_age == 2'd3) begin
            size_reads <= next_section == SECTION_OFFSETS && 8'(next_index) + 8'd1 == var_columns;
            section_start <= 1'b1;
            stream_start <= next_section == SECTION_WIDE || next_section == SECTION_VAR;
            chunk_start <= 1'b1;
            if (next_section == SECTION_END) begin state <= FINISH; walking <= 1'b0; end
            else if (!next_filled) begin state <= NEXT; walking <= 1'b0; end
            else begin state <= WALK; walking <= 1'b1; end
          end
          FINISH: begin
            if (granted && bases_seen && !oversize_seen && (&emit_done) && lanes_idle && !scatter_busy) begin
              batch_end <= 1'b1;
              granted <= 1'b0;
              state <= IDLE;
              walking <= 1'b0;
            end
          end
          DROPPING: begin
            if (batch_drop_ready) begin
              batch_drop <= 1'b0;
              state <= discard_after ? DISCARD : IDLE;
              walking <= 1'b0;
            end
          end
          DISCARD: begin
            if (in_valid && in_pair.first) begin state <= IDLE; walking <= 1'b0; end
            else if (in_valid && in_pair.last) begin state <= IDLE; walking <= 1'b0; end
            else if (in_valid && in_pair.abort && marker_waiting) begin state <= IDLE; walking <= 1'b0; end
          end
          default: begin state <= IDLE; walking <= 1'b0; end
        endcase
      end
    end
  end
  // work backlog, two register stages
  logic [1:0][12:0] pair_most;
  logic [1:0]       pair_over;
  logic [12:0]      most;

  always_ff @(posedge clk)
    for (int pair = 0; pair < 2; pair++) begin
      pair_most[pair] <= 13'(pending[2 * pair] > pending[2 * pair + 1] ? pending[2 * pair] : pending[2 * pair + 1]);
      pair_over[pair] <= pending[2 * pair] > 15'd8000 || pending[2 * pair + 1] > 15'd8000;
    end

  assign most = pair_most[0] > pair_most[1] ? pair_most[0] : pair_most[1];

  always_ff @(posedge clk)
    work_backlog <= (pair_over != '0 ? 13'd8000 : most) + (prefix_pending ? 13'd64 : 13'd0);

  // section cost, registered with the section's words
  logic [5:0]  cost_now;
  logic signed [7:0] step_now;
  logic [2:0]  slices_per_row;
  logic [17:0] buffered;

  always_comb begin
    buffered = 18'(buffer_bytes[section_index[1:0]]);
    slices_per_row = 3'(complete_after - complete_before);
    case (section)
      SECTION_NARROW: begin
        if (slices_per_row == 3'd0) cost_now = 6'd4;
        else if (width == 7'd1) cost_now = 6'd16 * 6'(slices_per_row);
        else cost_now = 6'd8 * 6'(slices_per_row);
      end
      SECTION_VAR: begin
        if (buffered >= 18'({rows, 4'b0000})) cost_now = 6'd5;
        else if (buffered >= 18'({rows, 2'b00})) cost_now = 6'd8;
        else if (buffered >= 18'(rows)) cost_now = 6'd20;
        else cost_now = 6'd36;
      end
      default: cost_now = 6'd4;
    endcase
  end

  // the gate's step 4 - cost, formed per choice of the cost so that no
  // subtraction follows the choice
  function automatic logic signed [7:0] step_of(input logic [5:0] cost);
    return 8'sd4 - signed'({2'b00, cost});
  endfunction

  always_comb begin
    case (section)
      SECTION_NARROW: begin
        if (slices_per_row == 3'd0) step_now = 8'sd0;
        else if (width == 7'd1) step_now = step_of(6'd16 * 6'(slices_per_row));
        else step_now = step_of(6'd8 * 6'(slices_per_row));
      end
      SECTION_VAR: begin
        if (buffered >= 18'({rows, 4'b0000})) step_now = -8'sd1;
        else if (buffered >= 18'({rows, 2'b00})) step_now = -8'sd4;
        else if (buffered >= 18'(rows)) step_now = -8'sd16;
        else step_now = -8'sd32;
      end
      default: step_now = 8'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    work_section_words <= walking ? section_words - word_index : 14'd0;
    work_cost <= cost_now;
    work_step <= step_now;
  end

`ifndef SYNTHESIS
  // The work gate sees the lanes' backlog two cycles late. Past the bitmaps a
  // lane completes at most four slices a cycle, so the backlog seen must never
  // be more than eight slices short there.
  logic [14:0] backlog_now;
  logic [1:0][14:0] backlog_history;
  logic [1:0]  counted_history;

  always_comb begin
    backlog_now = '0;
    for (int i = 0; i < 4; i++) if (pending[i] > backlog_now) backlog_now = pending[i];
  end

  always_ff @(posedge clk) begin
    backlog_history <= {backlog_history[0], backlog_now};
    counted_history <= {counted_history[0], !rst && !restart && walking && section != SECTION_BITMAP};
    if (!rst && !restart && walking && section != SECTION_BITMAP && counted_history == 2'b11 && backlog_history[1] <= 15'd8000)
      assert (backlog_now <= backlog_history[1] + 15'd8)
        else $error("batch_parser: lane backlog rose by %0d slices in two cycles", backlog_now - backlog_history[1]);
  end

  // the lanes count a section's completed slices by a shift: the fill grows
  // by at most two bytes a section, so at most two slices a row complete
  always_ff @(posedge clk) begin
    if (!rst) assert (complete_after - complete_before <= 6'd2)
      else $error("batch_parser: a section completes %0d slices a row", complete_after - complete_before);
  end

  // the lanes' enable follows the bases and the oversize flag
  always_ff @(posedge clk) begin
    if (!rst) assert (bases_usable == (bases_seen && !oversize_seen))
      else $error("batch_parser: lane enable apart from the bases and oversize flags");
  end

  // the header checks applied a cycle late and the column count decoded in
  // IDLE agree with the checks and the count taken with the word
  logic        header_error_taken;
  logic [63:0] columns_used_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_error_taken <= 1'b0;
    end else begin
      if (descriptor_valid && (state == HEADER || state == DECODE) && words_error) header_error_taken <= 1'b1;
      if (state == IDLE && take_header) header_error_taken <= first_error;
      if (state == HEADER && take_header && (header_word == 3'd5 && fifth_error || header_word >= 3'd6 && word != '0))
        header_error_taken <= 1'b1;
    end
    if (state == IDLE && take_header) begin
      for (int k = 0; k < 64; k++) columns_used_taken[k] <= 8'(k) < byte_at(word, 1);
    end else if (state == HEADER && take_header && header_word >= 3'd1 && header_word <= 3'd4) begin
      columns_used_taken <= columns_used_taken >> 16;
    end
  end

  // the classes masked a cycle late agree with the classes of the taken word
  // under its own column count, and so do the sums where the word is good
  logic        classes_taken;
  logic        error_taken;
  logic [15:0] narrow_taken, wide_taken;
  logic [7:0]  narrow_bytes_taken;
  logic [12:0] wide_bytes_taken;
  logic [4:0]  nullable_taken;

  always_ff @(posedge clk) begin
    classes_taken <= !rst && state == HEADER && take_header && header_word >= 3'd1 && header_word <= 3'd4;
    error_taken <= 1'b0;
    narrow_bytes_taken <= '0;
    wide_bytes_taken <= '0;
    nullable_taken <= '0;
    for (int i = 0; i < 16; i++) begin
      logic [7:0] descriptor;
      descriptor = byte_at(word, i);
      narrow_taken[i] <= columns_used_taken[i] && descriptor[6:0] <= 7'd2;
      wide_taken[i] <= columns_used_taken[i] && descriptor[6:0] > 7'd2;
      if (columns_used_taken[i]) begin
        if (!width_ok(descriptor[6:0])) error_taken <= 1'b1;
      end else if (descriptor != 8'd0) begin
        error_taken <= 1'b1;
      end
    end
    narrow_bytes_taken <= 8'(sum16(narrow_class(word, columns_used_taken[15:0])));
    wide_bytes_taken <= 13'(sum16(wide_class(word, columns_used_taken[15:0])));
    nullable_taken <= 5'(sum16(nullable_class(word, columns_used_taken[15:0])));
  end

  always_ff @(posedge clk) begin
    if (!rst && state == DECODE) assert (header_error_taken == (header_error || head_nonzero))
      else $error("batch_parser: header check applied late differs from the check of the taken word");
    if (!rst && classes_taken) begin
      assert (descriptor_valid && words_error == error_taken && word_narrow == narrow_taken &&
              (error_taken || word_wide == wide_taken))
        else $error("batch_parser: descriptor classes masked late differ from the taken word's");
      assert (error_taken || word_narrow_bytes == narrow_bytes_taken && word_nullable_count == nullable_taken &&
              13'(word_wide_quarter[0]) + 13'(word_wide_quarter[1]) + 13'(word_wide_quarter[2]) +
              13'(word_wide_quarter[3]) == wide_bytes_taken)
        else $error("batch_parser: descriptor sums differ from the taken word's");
    end
  end

  // the offsets word that holds offset[N] is the section's last
  always_ff @(posedge clk) begin
    if (!rst && walking && section == SECTION_OFFSETS)
      assert (section_last_word == ({word_index[10:0], rows[1:0]} == 13'(rows)))
        else $error("batch_parser: the last offsets word is not the word of offset[N]");
  end

  // the checks made as the pair was written into its slot agree with the pair
  // wherever they are read
  logic [31:0] previous_offset;

  always_ff @(posedge clk)
    if (walk_take && section == SECTION_OFFSETS) previous_offset <= word[127:96];

  always_ff @(posedge clk) begin
    if (!rst && in_valid)
      for (int k = 0; k < 4; k++) begin
        assert (in_checks.nonzero[k] == (word[32*k +: 32] != 32'd0))
          else $error("batch_parser: stored zero check of slice %0d differs from the pair", k);
        if (k < 3)
          assert (in_checks.offset_bad[k] == length_bad(word[32*(k + 1) +: 32], word[32*k +: 32]) &&
                  in_checks.length[k] == word[32*(k + 1) +: 16] - word[32*k +: 16])
            else $error("batch_parser: stored offset check or length of lane %0d differs from the pair", k);
      end
    if (!rst && walking && in_valid && !in_pair.abort && !in_pair.first && section == SECTION_IDS)
      for (int k = 0; k < 4; k++)
        assert (in_checks.partition_bad[k] == (word[32*k + 9 +: 23] != '0 || word[32*k +: 9] >= partitions))
          else $error("batch_parser: stored partition check of lane %0d differs from the pair", k);
    if (!rst && walking && in_valid && !in_pair.abort && !in_pair.first && section == SECTION_OFFSETS && word_nonzero)
      assert (in_checks.wrap_bad == length_bad(word[31:0], previous_offset) &&
              in_checks.length[3] == word[15:0] - previous_offset[15:0])
        else $error("batch_parser: stored offset check or length of lane 3 differs from the previous word's last offset");
  end

  // the header checks formed from the stored checks agree with the pair
  logic first_error_word, fifth_error_word;

  always_comb begin
    logic [7:0]  fixed_count, var_count;
    logic [15:0] row_count, partition_count;
    fixed_count = byte_at(word, 1);
    var_count = byte_at(word, 2);
    row_count = word[63:48];
    partition_count = word[79:64];
    first_error_word = fixed_count > 8'd64 || var_count > 8'd4 || (fixed_count == 8'd0 && var_count == 8'd0) ||
                       byte_at(word, 3) != 8'd0 || row_count == 16'd0 || row_count > 16'd2048 ||
                       partition_count == 16'd0 || partition_count > 16'd256 || word[95:80] != 16'd0 ||
                       word[127:96] <= 32'd8;
    fifth_error_word = word[127:32] != '0;
    for (int c = 0; c < 4; c++) begin
      if (8'(c) < var_columns) begin
        if (word[8*c +: 7] != 7'd0) fifth_error_word = 1'b1;
      end else if (byte_at(word, c) != 8'd0) begin
        fifth_error_word = 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (!rst && in_valid)
      assert (first_format_error == (byte_at(word, 0) != FORMAT_PARTITION_ID) && first_error == first_error_word &&
              fifth_error == fifth_error_word && in_checks.count_one == (word[127:96] == 32'd1) &&
              (in_checks.count_one || !in_checks.nonzero[3]) == (word[127:96] <= 32'd1) &&
              in_checks.count_two == (word[127:96] <= 32'd2))
        else $error("batch_parser: stored header checks differ from the pair");

  // the marker compare registered in DISCARD is that of the pair at the head
  always_ff @(posedge clk) begin
    if (!rst && state == DISCARD && in_valid && in_pair.abort && marker_waiting)
      assert (marker_dropped == (in_pair.data[15:0] == batch_drop_sequence))
        else $error("batch_parser: registered marker compare differs from the marker at the head");
  end

  // the walk flag follows the state
  always_ff @(posedge clk) begin
    if (!rst) assert (walking == (state == WALK)) else $error("batch_parser: walk flag apart from the state");
  end
`endif

endmodule
