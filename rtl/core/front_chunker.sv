module front_chunker
  import front_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                start,

  input  logic                tails,
  input  logic [11:0]         rows,
  input  logic [6:0]          width,
  input  logic [12:0]         field_offset,
  input  logic [16:0]         buffer_bytes,

  input  logic                word_valid,
  input  logic [127:0]        word,
  input  logic [13:0]         word_index,
  output logic                word_done,

  input  logic [3:0]          head_valid,
  input  row_record_t [3:0]   head,
  output logic [3:0]          head_pop,

  output scatter_req_t [3:0]  request,
  input  logic [3:0]          request_ready
);

  logic [11:0] row;
  logic [6:0]  field_byte;
  logic [4:0]  position;
  logic        fire;

  assign fire = word_valid && (&request_ready);

  // window of four rows starting at row, each from its own lane
  row_record_t window [4];
  logic [3:0]  window_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] lane;
      lane = row[1:0] + 2'(i);
      window[i] = head[lane];
      window_valid[i] = head_valid[lane];
    end
  end

  // wide fields: one chunk a 4-byte slot
  scatter_req_t [3:0] wide_request;
  logic [3:0]  wide_pop;
  logic        wide_ready;
  logic [11:0] wide_row;
  logic [6:0]  wide_field_byte;

  always_comb begin
    logic [11:0] slot_row;
    logic [6:0]  slot_byte;
    logic [2:0]  step;
    slot_row = row;
    slot_byte = field_byte;
    step = '0;
    wide_ready = 1'b1;
    wide_pop = '0;
    for (int s = 0; s < 4; s++) begin
      wide_request[s] = '0;
      if (slot_row < rows) begin
        if (!window_valid[step[1:0]]) wide_ready = 1'b0;
        wide_request[s].valid = 1'b1;
        wide_request[s].partition = window[step[1:0]].partition;
        wide_request[s].offset = window[step[1:0]].relative + 17'(field_offset) + 17'(slot_byte);
        wide_request[s].data = word[32*s +: 32];
        wide_request[s].length = 3'd4;
      end
      if (slot_byte + 7'd4 == width) begin
        if (slot_row < rows) wide_pop[row[1:0] + step[1:0]] = 1'b1;
        slot_row = slot_row + 12'd1;
        slot_byte = '0;
        step = step + 3'd1;
      end else begin
        slot_byte = slot_byte + 7'd4;
      end
    end
    wide_row = slot_row;
    wide_field_byte = slot_byte;
  end

  // tails: cut at 4-byte slots and at row ends, one row or one chunk a step
  scatter_req_t [3:0] tail_request;
  logic [3:0]  tail_pop;
  logic [4:0]  tail_position;
  logic [2:0]  tail_used;
  logic        tail_word_done;
  logic [4:0]  word_end;

  always_comb begin
    logic [16:0] base;
    logic [16:0] remaining;
    base = 17'({word_index, 4'b0000});
    remaining = buffer_bytes - base;
    word_end = remaining > 17'd16 ? 5'd16 : remaining[4:0];
  end

  always_comb begin
    logic [4:0]  at;
    logic [2:0]  used;
    logic        stopped;
    logic [16:0] row_end;
    logic [4:0]  relative_end;
    logic [4:0]  stop;
    logic [16:0] base;
    base = 17'({word_index, 4'b0000});
    stop = '0;
    relative_end = '0;
    at = position;
    used = '0;
    stopped = 1'b0;
    tail_pop = '0;
    for (int s = 0; s < 4; s++) begin
      tail_request[s] = '0;
      row_end = window[used[1:0]].end_offset;
      if (row_end <= base) relative_end = '0;
      else if (row_end - base > 17'd16) relative_end = 5'd17;
      else relative_end = 5'(row_end - base);
      if (used == 3'd4 || at >= word_end || row + 12'(used) >= rows || !window_valid[used[1:0]])
        stopped = 1'b1;
      if (!stopped) begin
        if (relative_end <= at) begin
          tail_pop[row[1:0] + used[1:0]] = 1'b1;
          used = used + 3'd1;
        end else begin
          stop = {at[4:2], 2'b00} + 5'd4;
          if (relative_end < stop) stop = relative_end;
          if (word_end < stop) stop = word_end;
          tail_request[s].valid = 1'b1;
          tail_request[s].partition = window[used[1:0]].partition;
          tail_request[s].offset = window[used[1:0]].relative + window[used[1:0]].tail +
                                   (base + 17'(at)) - (row_end - 17'(window[used[1:0]].length));
          tail_request[s].data = 32'(word >> (8 * at));
          tail_request[s].length = 3'(stop - at);
          at = stop;
          if (stop == relative_end) begin
            tail_pop[row[1:0] + used[1:0]] = 1'b1;
            used = used + 3'd1;
          end
        end
      end
    end
    tail_position = at;
    tail_used = used;
    tail_word_done = at >= word_end;
  end

  always_comb begin
    request = '0;
    head_pop = '0;
    word_done = 1'b0;
    if (fire) begin
      if (tails) begin
        request = tail_request;
        head_pop = tail_pop;
        word_done = tail_word_done;
      end else if (wide_ready) begin
        request = wide_request;
        head_pop = wide_pop;
        word_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row <= '0;
      field_byte <= '0;
      position <= '0;
    end else if (fire) begin
      if (tails) begin
        row <= row + 12'(tail_used);
        position <= tail_word_done ? 5'd0 : tail_position;
      end else if (wide_ready) begin
        row <= wide_row;
        field_byte <= wide_field_byte;
      end
    end
  end

endmodule
