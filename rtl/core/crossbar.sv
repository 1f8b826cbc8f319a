module crossbar
  import c2r_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         fill_half,
  input  chunk_t       chunk [LANES],
  output logic         crossbar_ready,
  output logic         crossbar_idle,

  output bank_write_t  bank_write [BANKS],
  input  logic [BANKS-1:0] bank_idle
);

  localparam int CANDIDATES = 2 * LANES;
  localparam int PORTS = 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // a candidate is the low (2i) or high (2i+1) staging word of chunk i
  typedef struct packed {
    logic                      first;
    logic [8:0]                word;
    logic [BANKS-1:0]          bank;
    logic [LANES-1:0][7:0]     select;
  } candidate_t;

  typedef struct packed {
    logic                      valid;
    logic [8:0]                word;
    logic [LANES-1:0][7:0]     select;
  } port_t;

  // input skid
  chunk_t skid [LANES];
  logic   skid_valid;
  logic   stage1_valid;
  logic   stage1_load;
  logic   set_done;
  logic   input_valid;
  chunk_t source [LANES];

  always_comb begin
    input_valid = 1'b0;
    for (int i = 0; i < LANES; i++) input_valid |= chunk[i].valid;
    for (int i = 0; i < LANES; i++) source[i] = skid_valid ? skid[i] : chunk[i];
  end

  assign stage1_load = !stage1_valid || set_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      crossbar_ready <= 1'b0;
    end else begin
      if (skid_valid && stage1_load) skid_valid <= 1'b0;
      else if (crossbar_ready && input_valid && !stage1_load) skid_valid <= 1'b1;
      crossbar_ready <= !(skid_valid && !stage1_load) && !(crossbar_ready && input_valid && !stage1_load);
    end
    if (crossbar_ready && !skid_valid) skid <= chunk;
  end

  // rotate and split at the lanes
  logic [LANES-1:0][63:0] rotated;
  logic [12:0]            cand_word [CANDIDATES];
  logic                   cand_valid [CANDIDATES];
  logic [7:0]             cand_mask [CANDIDATES];
  candidate_t             candidate_next [CANDIDATES];
  logic                   source_valid;

  always_comb begin
    source_valid = skid_valid || (crossbar_ready && input_valid);
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] bytes;
      logic [2:0]  offset;
      offset = source[i].address[2:0];
      bytes = 16'((16'h000F >> (3'd4 - source[i].length)) << offset);
      rotated[i] = 64'({32'h0, source[i].data} << (8 * offset)) |
                   64'({32'h0, source[i].data} >> (64 - 8 * int'(offset)));
      cand_word[2*i] = source[i].address[15:3];
      cand_word[2*i+1] = source[i].address[15:3] + 13'd1;
      cand_valid[2*i] = source_valid && source[i].valid;
      cand_valid[2*i+1] = source_valid && source[i].valid && bytes[15:8] != 8'h00;
      cand_mask[2*i] = bytes[7:0];
      cand_mask[2*i+1] = bytes[15:8];
    end

    // merge writes to one word, masks never overlap
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_next[k].first = cand_valid[k];
      for (int j = 0; j < k; j++)
        if (cand_valid[j] && cand_word[j] == cand_word[k]) candidate_next[k].first = 1'b0;
      candidate_next[k].word = cand_word[k][12:4];
      candidate_next[k].bank = BANKS'(1) << bank_of(cand_word[k]);
      for (int i = 0; i < LANES; i++)
        candidate_next[k].select[i] =
          (cand_valid[2*i] && cand_word[2*i] == cand_word[k] ? cand_mask[2*i] : 8'h00) |
          (cand_valid[2*i+1] && cand_word[2*i+1] == cand_word[k] ? cand_mask[2*i+1] : 8'h00);
    end
  end

  candidate_t             candidate [CANDIDATES];
  logic [LANES-1:0][63:0] stage1_data;
  logic                   stage1_half;
  logic [CANDIDATES-1:0]  pending;
  logic [CANDIDATES-1:0]  issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      pending <= '0;
    end else if (stage1_load) begin
      stage1_valid <= source_valid;
      for (int k = 0; k < CANDIDATES; k++) pending[k] <= candidate_next[k].first;
    end else begin
      pending <= pending & ~issued;
    end
    if (stage1_load) begin
      candidate <= candidate_next;
      stage1_data <= rotated;
      stage1_half <= fill_half;
    end
  end

  // arbitrate at the centre
  logic [CANDIDATES-1:0] hits [BANKS];
  logic [CANDIDATES-1:0] pick [BANKS][PORTS];
  logic [1:0]            pick_count [BANKS];
  logic                  overflow [BANKS];
  logic                  room [BANKS];
  logic [COUNT_BITS-1:0] queue_count [BANKS];
  logic [1:0]            flight [BANKS][2];
  port_t                 port_next [BANKS][PORTS];

  always_comb begin
    issued = '0;
    set_done = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      logic [CANDIDATES-1:0] rest;
      for (int k = 0; k < CANDIDATES; k++) hits[b][k] = pending[k] && candidate[k].bank[b];
      rest = hits[b];
      for (int p = 0; p < PORTS; p++) begin
        pick[b][p] = rest & (~rest + 1'b1);
        rest = rest & ~pick[b][p];
      end
      overflow[b] = rest != '0;
      pick_count[b] = 2'(pick[b][0] != '0) + 2'(pick[b][1] != '0);
      room[b] = 32'(queue_count[b]) + 32'(flight[b][0]) + 32'(flight[b][1]) + 32'(pick_count[b]) <= QUEUE_DEPTH;
      if (room[b]) issued |= pick[b][0] | pick[b][1];
      if (overflow[b] || (!room[b] && hits[b] != '0)) set_done = 1'b0;

      for (int p = 0; p < PORTS; p++) begin
        port_next[b][p] = '0;
        port_next[b][p].valid = room[b] && pick[b][p] != '0;
        for (int k = 0; k < CANDIDATES; k++)
          if (pick[b][p][k]) begin
            port_next[b][p].word |= candidate[k].word;
            port_next[b][p].select |= candidate[k].select;
          end
      end
    end
  end

  // queue occupancy as the bank side will see it, from the issue history
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        queue_count[b] <= '0;
        flight[b][0] <= '0;
        flight[b][1] <= '0;
      end else begin
        flight[b][0] <= room[b] ? pick_count[b] : 2'd0;
        flight[b][1] <= flight[b][0];
        queue_count[b] <= queue_count[b] + COUNT_BITS'(flight[b][1]) - COUNT_BITS'(queue_count[b] != '0);
      end
    end
  end

  // centre registers, data copied once for each RAM row
  port_t                  port [BANKS][PORTS];
  logic [LANES-1:0][63:0] row_data [2];
  logic                   row_half [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        port[b][p] <= port_next[b][p];
        if (rst || !stage1_valid) port[b][p].valid <= 1'b0;
      end
    for (int r = 0; r < 2; r++) begin
      row_data[r] <= stage1_data;
      row_half[r] <= stage1_half;
    end
  end

  // assemble beside each bank
  logic        entry_valid [BANKS][PORTS];
  logic [81:0] entry [BANKS][PORTS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [63:0] data;
        logic [7:0]  mask;
        data = '0;
        mask = '0;
        for (int i = 0; i < LANES; i++)
          for (int l = 0; l < 8; l++)
            if (port[b][p].select[i][l]) begin
              data[8*l +: 8] |= row_data[b / 8][i][8*l +: 8];
              mask[l] = 1'b1;
            end
        entry_valid[b][p] <= !rst && port[b][p].valid;
        entry[b][p] <= {row_half[b / 8], port[b][p].word, mask, data};
      end
    end
  end

  // queues, two entries a cycle in, one out
  logic [BANKS-1:0] queue_empty;

  for (genvar b = 0; b < BANKS; b++) begin : queue
    logic [81:0]           even [QUEUE_DEPTH/2];
    logic [81:0]           odd [QUEUE_DEPTH/2];
    logic [INDEX_BITS-1:0] head, tail;
    logic [COUNT_BITS-1:0] count;
    logic [81:0]           head_entry;
    logic [1:0]            arrivals;

    assign arrivals = 2'(entry_valid[b][0]) + 2'(entry_valid[b][1]);

    always_ff @(posedge clk) begin
      if (entry_valid[b][0]) begin
        if (tail[0]) odd[tail[INDEX_BITS-1:1]] <= entry[b][0];
        else even[tail[INDEX_BITS-1:1]] <= entry[b][0];
      end
      if (entry_valid[b][1]) begin
        if (tail[0]) even[tail[INDEX_BITS-1:1] + 1'b1] <= entry[b][1];
        else odd[tail[INDEX_BITS-1:1]] <= entry[b][1];
      end
    end

    assign head_entry = head[0] ? odd[head[INDEX_BITS-1:1]] : even[head[INDEX_BITS-1:1]];

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        tail <= tail + INDEX_BITS'(arrivals);
        head <= head + INDEX_BITS'(count != '0);
        count <= count + COUNT_BITS'(arrivals) - COUNT_BITS'(count != '0);
      end
    end

    always_comb begin
      bank_write[b].valid = count != '0;
      bank_write[b].half = head_entry[81];
      bank_write[b].word = head_entry[80:72];
      bank_write[b].mask = head_entry[71:64];
      bank_write[b].data = head_entry[63:0];
    end

    assign queue_empty[b] = count == '0;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) assert (32'(count) + 32'(arrivals) - 32'(count != '0) <= QUEUE_DEPTH)
        else $error("crossbar: queue %0d overflow", b);
`endif
  end

  // idle
  always_ff @(posedge clk) begin
    logic busy;
    busy = (crossbar_ready && input_valid) || skid_valid || stage1_valid || queue_empty != '1 || bank_idle != '1;
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        busy |= port[b][p].valid || entry_valid[b][p];
    crossbar_idle <= !rst && !busy;
  end

endmodule
