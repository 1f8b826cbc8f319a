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

  localparam int PARTS = 2 * LANES;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // input skid
  chunk_t skid [LANES];
  logic   skid_valid;
  logic   skid_half;
  logic   input_valid;
  logic   take;
  logic   lane_load;
  logic   advance;

  chunk_t lane [LANES];
  logic   lane_valid;
  logic   lane_half;

  always_comb begin
    input_valid = 1'b0;
    for (int i = 0; i < LANES; i++) input_valid |= chunk[i].valid;
  end

  assign take = crossbar_ready && input_valid;
  assign lane_load = !lane_valid || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      crossbar_ready <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      if (skid_valid && lane_load) skid_valid <= 1'b0;
      else if (take && !lane_load) skid_valid <= 1'b1;
      crossbar_ready <= !(skid_valid && !lane_load) && !(take && !lane_load);
      if (lane_load) lane_valid <= skid_valid || take;
    end
    if (take && !lane_load) begin
      skid <= chunk;
      skid_half <= fill_half;
    end
    if (lane_load) begin
      lane <= skid_valid ? skid : chunk;
      lane_half <= skid_valid ? skid_half : fill_half;
    end
  end

  // split each chunk into a low part (word w) and a high part (word w+1)
  logic [12:0]            part_word [PARTS];
  logic                   part_valid [PARTS];
  logic [3:0]             part_bank [PARTS];
  logic [LANES-1:0][63:0] rotated;
  logic [7:0]             low_bytes [LANES];
  logic [7:0]             high_bytes [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] bytes;
      logic [2:0]  offset;
      offset = lane[i].address[2:0];
      bytes = 16'((16'h000F >> (3'd4 - lane[i].length)) << offset);
      low_bytes[i] = bytes[7:0];
      high_bytes[i] = bytes[15:8];
      rotated[i] = 64'({32'h0, lane[i].data} << (8 * offset)) |
                   64'({32'h0, lane[i].data} >> (64 - 8 * int'(offset)));
      part_word[2*i] = lane[i].address[15:3];
      part_word[2*i+1] = lane[i].address[15:3] + 13'd1;
      part_valid[2*i] = lane_valid && lane[i].valid;
      part_valid[2*i+1] = lane_valid && lane[i].valid && bytes[15:8] != 8'h00;
    end
    for (int k = 0; k < PARTS; k++) part_bank[k] = bank_of(part_word[k]);
  end

  // same-word merge: every part follows the lowest part of its word, which leads it
  logic [PARTS-1:0]   leader_next;
  logic [PARTS-1:0]   follows_next [PARTS];
  logic [PARTS-1:0]   same_bank_next [PARTS];
  logic [BANKS-1:0]   target_next [PARTS];

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      logic found;
      found = 1'b0;
      follows_next[k] = '0;
      for (int j = 0; j < k; j++)
        if (!found && part_valid[j] && part_word[j] == part_word[k]) begin
          found = 1'b1;
          follows_next[k][j] = 1'b1;
        end
      if (!found) follows_next[k][k] = part_valid[k];
      leader_next[k] = part_valid[k] && !found;
      target_next[k] = BANKS'(1) << part_bank[k];
      for (int j = 0; j < PARTS; j++) same_bank_next[k][j] = j < k && part_bank[j] == part_bank[k];
    end
  end

  // centre: leaders of one set, one word per bank per cycle
  logic [PARTS-1:0]       pending;
  logic [PARTS-1:0]       follows [PARTS];
  logic [PARTS-1:0]       same_bank [PARTS];
  logic [BANKS-1:0]       target [PARTS];
  logic [8:0]             bank_word [PARTS];
  logic [LANES-1:0][63:0] centre_data;
  logic [7:0]             centre_low [LANES];
  logic [7:0]             centre_high [LANES];
  logic                   centre_half;
  logic [BANKS-1:0]       room;

  logic [PARTS-1:0]       issued;
  logic [PARTS-1:0]       part_issued;
  logic [BANKS-1:0]       wanted;
  logic                   stall;
  logic                   conflict;

  always_comb begin
    wanted = '0;
    for (int k = 0; k < PARTS; k++)
      if (pending[k]) wanted |= target[k];
    stall = (wanted & ~room) != '0;

    conflict = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < k; j++) blocked |= pending[j] && same_bank[k][j];
      issued[k] = pending[k] && !blocked && !stall;
      conflict |= pending[k] && blocked;
    end

    for (int j = 0; j < PARTS; j++) part_issued[j] = (follows[j] & issued) != '0;
  end

  assign advance = lane_valid && (pending == '0 || (!stall && !conflict));

  always_ff @(posedge clk) begin
    if (rst) pending <= '0;
    else if (advance) pending <= leader_next;
    else pending <= pending & ~issued;
    if (advance) begin
      follows <= follows_next;
      same_bank <= same_bank_next;
      target <= target_next;
      for (int k = 0; k < PARTS; k++) bank_word[k] <= part_word[k][12:4];
      centre_data <= rotated;
      centre_low <= low_bytes;
      centre_high <= high_bytes;
      centre_half <= lane_half;
    end
  end

  // port of each bank: word, byte mask and the lane that supplies each byte
  typedef struct packed {
    logic                  valid;
    logic                  half;
    logic [8:0]            word;
    logic [7:0]            mask;
    logic [7:0][1:0]       source;
  } port_t;

  port_t port_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      port_next[b] = '0;
      port_next[b].half = centre_half;
      for (int k = 0; k < PARTS; k++)
        if (part_issued[k] && target[k][b]) begin
          port_next[b].valid = 1'b1;
          port_next[b].word |= bank_word[k];
        end
      for (int l = 0; l < 8; l++)
        for (int i = 0; i < LANES; i++)
          if (part_issued[2*i] && target[2*i][b] && centre_low[i][l] ||
              part_issued[2*i+1] && target[2*i+1][b] && centre_high[i][l]) begin
            port_next[b].mask[l] = 1'b1;
            port_next[b].source[l] |= 2'(i);
          end
    end
  end

  // port registers, lane data copied once for each RAM row
  port_t                  port [BANKS];
  logic [LANES-1:0][63:0] row_data [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      port[b] <= port_next[b];
      if (rst) port[b].valid <= 1'b0;
    end
    for (int r = 0; r < 2; r++) row_data[r] <= centre_data;
  end

  // queue occupancy as the bank side will see it, from the issue history
  logic [COUNT_BITS-1:0] queue_count [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [COUNT_BITS-1:0] count_next;
      count_next = queue_count[b] + COUNT_BITS'(port[b].valid) - COUNT_BITS'(queue_count[b] != '0);
      if (rst) begin
        queue_count[b] <= '0;
        room[b] <= 1'b0;
      end else begin
        queue_count[b] <= count_next;
        room[b] <= 32'(count_next) + 32'(port_next[b].valid) < QUEUE_DEPTH;
      end
    end
  end

  // assemble beside each bank straight into its queue, one write in and one out a cycle
  logic [BANKS-1:0] queue_empty;

  for (genvar b = 0; b < BANKS; b++) begin : queue
    logic [81:0]           entries [QUEUE_DEPTH];
    logic [INDEX_BITS-1:0] head, tail;
    logic [COUNT_BITS-1:0] count;
    logic [63:0]           data;
    logic [81:0]           head_entry;

    always_comb
      for (int l = 0; l < 8; l++)
        data[8*l +: 8] = row_data[b / 8][port[b].source[l]][8*l +: 8];

    always_ff @(posedge clk)
      if (port[b].valid) entries[tail] <= {port[b].half, port[b].word, port[b].mask, data};

    assign head_entry = entries[head];

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        tail <= tail + INDEX_BITS'(port[b].valid);
        head <= head + INDEX_BITS'(count != '0);
        count <= count + COUNT_BITS'(port[b].valid) - COUNT_BITS'(count != '0);
      end
    end

    // bytes outside the mask carry no meaning, the bank ignores them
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
      if (!rst) assert (32'(count) + 32'(port[b].valid) - 32'(count != '0) <= QUEUE_DEPTH)
        else $error("crossbar: queue %0d overflow", b);
`endif
  end

  // idle
  always_ff @(posedge clk) begin
    logic busy;
    busy = take || skid_valid || lane_valid || pending != '0 || queue_empty != '1 || bank_idle != '1;
    for (int b = 0; b < BANKS; b++) busy |= port[b].valid;
    crossbar_idle <= !rst && !busy;
  end

endmodule
