module cursor_engine
  import c2r_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst,

  input  logic                        batch_start,
  input  logic [LANES-1:0]            row_valid,
  input  logic [LANES-1:0][7:0]       row_partition,
  input  logic [LANES-1:0][16:0]      row_size,
  output logic                        row_ready,
  input  logic                        rows_done,

  output logic [LANES-1:0]            offset_valid,
  output logic [LANES-1:0][16:0]      offset,

  output logic [LANES-1:0]            block_valid,
  output logic [LANES-1:0][7:0]       block_partition,
  output block_entry_t [LANES-1:0]    block_entry,

  output logic                        bases_valid,
  output logic                        oversize,

  input  logic [LANES-1:0][7:0]       base_partition,
  output logic [LANES-1:0][15:0]      base
);

  localparam int WORD = 30;
  localparam int GROUPS = MAX_PARTS / LANES;

  // store word: rows, sticky overflow, bytes
  typedef logic [WORD-1:0] cursor_t;

  // control
  typedef enum logic [1:0] { IDLE, ROWS, READOUT } phase_t;

  phase_t     phase;
  logic       pending;
  logic [5:0] readout_group;
  logic       pipeline_empty;
  logic       restart;
  logic       take;

  assign row_ready = phase == ROWS;
  assign take = row_ready && row_valid[0];
  assign restart = phase == IDLE && pending && pipeline_empty;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      phase <= IDLE;
      pending <= 1'b0;
      readout_group <= '0;
    end else begin
      if (batch_start) pending <= 1'b1;
      case (phase)
        IDLE:
          if (restart) begin
            phase <= ROWS;
            pending <= 1'b0;
          end
        ROWS:
          if (rows_done) begin
            phase <= READOUT;
            readout_group <= '0;
          end
        default: begin
          readout_group <= readout_group + 6'd1;
          if (readout_group == 6'(GROUPS - 1)) phase <= IDLE;
        end
      endcase
    end
  end

  // stage 1: input
  logic                       s1_valid, s1_readout;
  logic [LANES-1:0]           s1_row;
  logic [LANES-1:0][7:0]      s1_part;
  logic [LANES-1:0][16:0]     s1_size;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take || phase == READOUT;
    end
    s1_readout <= phase == READOUT;
    for (int i = 0; i < LANES; i++) begin
      if (phase == READOUT) begin
        s1_row[i] <= 1'b1;
        s1_part[i] <= {readout_group, 2'(i)};
        s1_size[i] <= '0;
      end else begin
        s1_row[i] <= take && row_valid[i];
        s1_part[i] <= row_partition[i];
        s1_size[i] <= row_size[i];
      end
    end
  end

  // stage 2: pairwise matches
  logic                       s2_valid, s2_readout;
  logic [LANES-1:0]           s2_row;
  logic [LANES-1:0][7:0]      s2_part;
  logic [LANES-1:0][16:0]     s2_size;
  logic [LANES-1:0][LANES-1:0] s2_same;
  logic [LANES-1:0][LANES-1:0][16:0] s2_masked;

  always_ff @(posedge core_clk) begin
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
    s2_readout <= s1_readout;
    s2_row <= s1_row;
    s2_part <= s1_part;
    s2_size <= s1_size;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i && s1_row[i] && s1_row[j] && s1_part[i] == s1_part[j]) begin
          s2_same[i][j] <= 1'b1;
          s2_masked[i][j] <= s1_size[j];
        end else begin
          s2_same[i][j] <= 1'b0;
          s2_masked[i][j] <= '0;
        end
      end
    end
  end

  // stage 3: in-group sums and writer lanes
  logic                       s3_valid, s3_readout;
  logic [LANES-1:0]           s3_row, s3_writer, s3_over;
  logic [LANES-1:0][7:0]      s3_part;
  logic [LANES-1:0][16:0]     s3_local, s3_incl;
  logic [LANES-1:0][2:0]      s3_count;
  logic [LANES-1:0][15:0]     s3_high, s3_low;

  // One read address register per store bank, so that no address net drives
  // all 512 read ports of a lane. The flow marks them keep against merging.
  logic [LANES-1:0][LANES-1:0][7:0] s3_address;

  always_ff @(posedge core_clk) begin
    logic [18:0] pair, incl_sum;
    logic [16:0] local_sum;
    logic        later;
    if (rst) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
    s3_readout <= s2_readout;
    s3_row <= s2_row;
    s3_part <= s2_part;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) s3_address[i][j] <= s2_part[i];
      s3_high[i] <= 16'(1) << s2_part[i][7:4];
      s3_low[i] <= 16'(1) << s2_part[i][3:0];
    end
    for (int i = 0; i < LANES; i++) begin
      pair = 19'(s2_masked[i][0]) + 19'(s2_masked[i][1]);
      local_sum = pair[16:0] + s2_masked[i][2];
      incl_sum = pair + (19'(s2_masked[i][2]) + 19'(s2_size[i]));
      later = 1'b0;
      for (int k = 0; k < LANES; k++) later |= s2_same[k][i];
      s3_local[i] <= local_sum;
      s3_incl[i] <= incl_sum[16:0];
      s3_over[i] <= |incl_sum[18:17];
      s3_count[i] <= s2_readout ? 3'd0
                   : 3'd1 + 3'(s2_same[i][0]) + 3'(s2_same[i][1]) + 3'(s2_same[i][2]);
      s3_writer[i] <= s2_row[i] && !s2_readout && !later;
    end
  end

  // cursor store, one bank per writer lane, one copy per read lane
  logic                       s6_valid, s6_readout;
  logic [LANES-1:0]           s6_row, s6_writer;
  logic [LANES-1:0][7:0]      s6_part;
  cursor_t [LANES-1:0]        s6_value;
  logic [LANES-1:0][16:0]     s6_offset;
  cursor_t [LANES-1:0]        s7_value;
  logic [LANES-1:0][15:0]     s6_write_high, s6_write_low;

  cursor_t [LANES-1:0][LANES-1:0] bank_read;

  for (genvar j = 0; j < LANES; j++) begin : g_bank
    for (genvar i = 0; i < LANES; i++) begin : g_copy
      (* ram_style = "distributed" *) cursor_t copy [MAX_PARTS];
      always_ff @(posedge core_clk)
        if (s6_writer[j]) copy[s6_part[j]] <= s6_value[j];
      assign bank_read[i][j] = copy[s3_address[i][j]];
    end
  end

  // Live-value table in flip-flops, cleared in one cycle at restart. Writes
  // decode one-hot nibbles registered with stage 6, because decoding the
  // partition to 256 entries in the write cycle missed 125 MHz by 32 ps.
  logic [MAX_PARTS-1:0]       live;
  logic [MAX_PARTS-1:0][1:0]  live_lane;

  always_ff @(posedge core_clk) begin
    logic hit;
    for (int entry = 0; entry < MAX_PARTS; entry++) begin
      hit = 1'b0;
      for (int j = 0; j < LANES; j++)
        if (s6_write_high[j][entry / 16] && s6_write_low[j][entry % 16]) begin
          hit = 1'b1;
          live_lane[entry] <= 2'(j);
        end
      if (rst || restart) live[entry] <= 1'b0;
      else if (hit) live[entry] <= 1'b1;
    end
  end

  // The table read is an and-or tree on one-hot nibbles rather than a binary
  // 256:1 multiplexer, which was the longest path of the engine at 107.8 MHz.
  logic [LANES-1:0][2:0] live_read;

  always_comb begin
    logic [2:0] row_sum;
    for (int i = 0; i < LANES; i++) begin
      live_read[i] = '0;
      for (int high = 0; high < 16; high++) begin
        row_sum = '0;
        for (int low = 0; low < 16; low++)
          if (s3_low[i][low]) row_sum |= {live[16 * high + low], live_lane[16 * high + low]};
        if (s3_high[i][high]) live_read[i] |= row_sum;
      end
    end
  end

  // stage 4: reads and matches against the three updates in flight
  logic                       s4_valid, s4_readout;
  logic [LANES-1:0]           s4_row, s4_writer, s4_over, s4_live;
  logic [LANES-1:0][7:0]      s4_part;
  logic [LANES-1:0][16:0]     s4_local, s4_incl;
  logic [LANES-1:0][2:0]      s4_count;
  logic [LANES-1:0][1:0]      s4_lane;
  cursor_t [LANES-1:0][LANES-1:0] s4_bank;
  logic [LANES-1:0][LANES-1:0] s4_match1, s4_match2, s4_match3;
  logic [LANES-1:0]           s4_none;

  logic                       s5_valid, s5_readout;
  logic [LANES-1:0]           s5_row, s5_writer, s5_over, s5_keep;
  logic [LANES-1:0][7:0]      s5_part;
  logic [LANES-1:0][16:0]     s5_local, s5_incl;
  logic [LANES-1:0][2:0]      s5_count;
  logic [LANES-1:0][LANES-1:0] s5_match1;
  cursor_t [LANES-1:0]        s5_merged;

  logic [LANES-1:0] s4_older;

  always_ff @(posedge core_clk) begin
    logic [LANES-1:0] match2, match3;
    if (rst) s4_valid <= 1'b0;
    else s4_valid <= s3_valid;
    s4_readout <= s3_readout;
    s4_row <= s3_row;
    s4_writer <= s3_writer;
    s4_over <= s3_over;
    s4_part <= s3_part;
    s4_local <= s3_local;
    s4_incl <= s3_incl;
    s4_count <= s3_count;
    s4_bank <= bank_read;
    for (int i = 0; i < LANES; i++) begin
      s4_live[i] <= live_read[i][2];
      s4_lane[i] <= live_read[i][1:0];
      for (int j = 0; j < LANES; j++) begin
        s4_match1[i][j] <= s4_valid && s4_writer[j] && s4_part[j] == s3_part[i];
        s4_match2[i][j] <= s5_valid && s5_writer[j] && s5_part[j] == s3_part[i];
        s4_match3[i][j] <= s6_valid && s6_writer[j] && s6_part[j] == s3_part[i];
        match2[j] = s5_valid && s5_writer[j] && s5_part[j] == s3_part[i];
        match3[j] = s6_valid && s6_writer[j] && s6_part[j] == s3_part[i];
      end
      s4_none[i] <= !(|match2) && !(|match3);
      s4_older[i] <= !(|match2);
    end
  end

  // stage 5: newest copy, or the update two or three groups ahead
  always_ff @(posedge core_clk) begin
    cursor_t from_bank, from_update, from_retired;
    if (rst) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
    s5_readout <= s4_readout;
    s5_row <= s4_row;
    s5_writer <= s4_writer;
    s5_over <= s4_over;
    s5_part <= s4_part;
    s5_local <= s4_local;
    s5_incl <= s4_incl;
    s5_count <= s4_count;
    s5_match1 <= s4_match1;
    for (int i = 0; i < LANES; i++) begin
      from_bank = '0;
      from_update = '0;
      from_retired = '0;
      for (int j = 0; j < LANES; j++) begin
        if (s4_none[i] && s4_live[i] && s4_lane[i] == 2'(j)) from_bank |= s4_bank[i][j];
        if (s4_match2[i][j]) from_update |= s6_value[j];
        if (s4_older[i] && s4_match3[i][j]) from_retired |= s7_value[j];
      end
      s5_merged[i] <= from_bank | from_update | from_retired;
      s5_keep[i] <= !(|s4_match1[i]);
    end
  end

  // stage 6: the loop, one select and one add
  always_ff @(posedge core_clk) begin
    cursor_t     start;
    logic [17:0] bytes;
    if (rst) s6_valid <= 1'b0;
    else s6_valid <= s5_valid;
    s6_readout <= s5_readout;
    s6_row <= s5_row;
    s6_part <= s5_part;
    for (int i = 0; i < LANES; i++) begin
      start = s5_keep[i] ? s5_merged[i] : '0;
      for (int j = 0; j < LANES; j++)
        if (s5_match1[i][j]) start |= s6_value[j];
      bytes = {1'b0, start[16:0]} + {1'b0, s5_incl[i]};
      s6_value[i] <= {start[29:18] + 12'(s5_count[i]), start[17] | s5_over[i] | bytes[17], bytes[16:0]};
      s6_offset[i] <= start[16:0] + s5_local[i];
    end
    for (int i = 0; i < LANES; i++) begin
      s6_writer[i] <= s5_valid && s5_writer[i];
      s6_write_high[i] <= s5_valid && s5_writer[i] ? 16'(1) << s5_part[i][7:4] : '0;
      s6_write_low[i] <= 16'(1) << s5_part[i][3:0];
    end
  end

  always_ff @(posedge core_clk) s7_value <= s6_value;

  assign pipeline_empty = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid);

  for (genvar i = 0; i < LANES; i++) begin : g_offset
    assign offset_valid[i] = s6_valid && !s6_readout && s6_row[i];
    assign offset[i] = s6_offset[i];
  end

  // stage 8: totals rounded up to 8-byte words
  logic                       p8_valid, p8_first, p8_last;
  logic [LANES-1:0][7:0]      p8_part;
  logic [LANES-1:0][28:0]     p8_total;
  logic [LANES-1:0][14:0]     p8_words;
  logic                       p8_over;

  always_ff @(posedge core_clk) begin
    if (rst) p8_valid <= 1'b0;
    else p8_valid <= s6_valid && s6_readout;
    p8_first <= s6_part[0] == 8'd0;
    p8_last <= s6_part[LANES-1] == 8'(MAX_PARTS - 1);
    p8_part <= s6_part;
    p8_over <= s6_value[0][17] | s6_value[1][17] | s6_value[2][17] | s6_value[3][17];
    for (int i = 0; i < LANES; i++) begin
      p8_total[i] <= {s6_value[i][29:18], s6_value[i][16:0]};
      p8_words[i] <= 15'(s6_value[i][16:3]) + 15'(|s6_value[i][2:0]);
    end
  end

  // stage 9: in-group prefix of the words
  logic                       p9_valid, p9_first, p9_last, p9_over;
  logic [LANES-1:0][7:0]      p9_part;
  logic [LANES-1:0][28:0]     p9_total;
  logic [LANES-1:0][16:0]     p9_before;
  logic [16:0]                p9_sum;

  always_ff @(posedge core_clk) begin
    logic [16:0] pair;
    if (rst) p9_valid <= 1'b0;
    else p9_valid <= p8_valid;
    p9_first <= p8_first;
    p9_last <= p8_last;
    p9_over <= p8_over;
    p9_part <= p8_part;
    p9_total <= p8_total;
    pair = 17'(p8_words[0]) + 17'(p8_words[1]);
    p9_before[0] <= '0;
    p9_before[1] <= 17'(p8_words[0]);
    p9_before[2] <= pair;
    p9_before[3] <= pair + 17'(p8_words[2]);
    p9_sum <= pair + (17'(p8_words[2]) + 17'(p8_words[3]));
  end

  // stage 10: running base, the second loop
  logic [13:0]                run;
  logic                       run_over;
  logic                       p10_valid, p10_last, p10_over;
  logic [LANES-1:0][7:0]      p10_part;
  logic [LANES-1:0][28:0]     p10_total;
  logic [LANES-1:0][12:0]     p10_word;

  always_ff @(posedge core_clk) begin
    logic [13:0] first_word;
    logic        first_over;
    logic [17:0] next;
    if (rst) p10_valid <= 1'b0;
    else p10_valid <= p9_valid;
    first_word = p9_first ? '0 : run;
    first_over = p9_first ? 1'b0 : run_over;
    next = 18'(first_word) + 18'(p9_sum);
    if (p9_valid) begin
      run <= next[13:0];
      run_over <= first_over | p9_over | (|next[17:14]);
    end
    p10_last <= p9_last;
    p10_over <= first_over | p9_over | (|next[17:14]) | (next[13:0] > 14'd8192);
    p10_part <= p9_part;
    p10_total <= p9_total;
    for (int i = 0; i < LANES; i++)
      p10_word[i] <= first_word[12:0] + p9_before[i][12:0];
  end

  // block table writes
  for (genvar i = 0; i < LANES; i++) begin : g_block
    assign block_valid[i] = p10_valid;
    assign block_partition[i] = p10_part[i];
    assign block_entry[i] = '{start_word: p10_word[i], bytes: p10_total[i][16:0], rows: p10_total[i][28:17]};
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      bases_valid <= 1'b0;
      oversize <= 1'b0;
    end else if (p10_valid && p10_last) begin
      bases_valid <= 1'b1;
      oversize <= p10_over;
    end else if (p9_valid && p9_first) begin
      bases_valid <= 1'b0;
      oversize <= 1'b0;
    end
  end

  // base tables, one copy per scatter lane, banked by partition mod 4
  for (genvar r = 0; r < LANES; r++) begin : g_base_copy
    logic [LANES-1:0][12:0] bank_word;
    for (genvar i = 0; i < LANES; i++) begin : g_base_bank
      (* ram_style = "distributed" *) logic [12:0] table_word [GROUPS];
      always_ff @(posedge core_clk)
        if (p10_valid) table_word[p10_part[i][7:2]] <= p10_word[i];
      assign bank_word[i] = table_word[base_partition[r][7:2]];
    end
    always_ff @(posedge core_clk)
      base[r] <= {bank_word[base_partition[r][1:0]], 3'b000};
  end

endmodule
