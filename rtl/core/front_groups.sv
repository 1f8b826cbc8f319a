module front_groups (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic [11:0]      rows,

  input  logic [3:0]       size_valid,
  input  logic [3:0][7:0]  size_partition,
  input  logic [3:0][16:0] size_value,
  output logic             space,

  output logic [3:0]       row_valid,
  output logic [3:0][7:0]  row_partition,
  output logic [3:0][16:0] row_size,
  output logic             row_last,
  input  logic             row_ready,
  output logic             rows_done
);

  logic [3:0][2:0] fifo_read, fifo_write;
  logic [3:0][3:0] fifo_count;
  logic [3:0]  needed;
  logic        ready_all;
  logic        take;
  logic        finished;

  // the rows of the group in work are registers, found on each take from the
  // rows left after it; the row count holds from the restart of a batch on
  logic [12:0] left_after;

  // the row count is set at the header's first word, several cycles before a
  // restart, so its compares are registered here beside the queues
  logic [3:0]  rows_above;
  logic [12:0] rows_less_group;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) rows_above[i] <= rows > 12'(i);
    rows_less_group <= 13'(rows) - 13'd4;
  end

  always_comb begin
    ready_all = !finished && needed[0];
    for (int i = 0; i < 4; i++) begin
      if (needed[i] && fifo_count[i] == 4'd0) ready_all = 1'b0;
    end
  end

  // one memory a lane, so each has a single write port and fits distributed RAM
  logic [3:0][24:0] queue_head;

  for (genvar i = 0; i < 4; i++) begin : queues
    logic [24:0] fifo [8];

    always_ff @(posedge clk) begin
      if (size_valid[i]) fifo[fifo_write[i]] <= {size_partition[i], size_value[i]};
    end

    assign queue_head[i] = fifo[fifo_read[i]];
  end

  // output skid buffer
  // The queues are popped into the output while the spare is empty, so the
  // cursor engine's row_ready reaches only these registers and never the
  // queue pointers or the parser's stall.
  typedef struct packed {
    logic [3:0]       rows;
    logic             last;
    logic [3:0][24:0] entry;
  } group_t;

  group_t group_out, group_spare, group_next;
  logic   out_valid, spare_valid, out_open, out_take;

  assign take = ready_all && out_open;
  assign out_take = out_valid && row_ready;

  always_comb begin
    group_next.rows = needed;
    group_next.last = $signed(left_after) <= 13'sd0;
    group_next.entry = queue_head;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_open <= 1'b1;
      rows_done <= 1'b0;
    end else begin
      rows_done <= out_take && group_out.last;
      if (!out_valid || out_take) begin
        out_valid <= spare_valid || take;
        spare_valid <= 1'b0;
        out_open <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        out_open <= 1'b0;
      end
    end
    if (!out_valid || out_take) group_out <= spare_valid ? group_spare : group_next;
    // the spare is read only while spare_valid is set, and is written in the
    // cycle that sets it, so it loads on out_open alone to keep row_ready off
    // its enable
    if (out_open) group_spare <= group_next;
  end

`ifndef SYNTHESIS
  group_t spare_held;

  always_ff @(posedge clk) begin
    if (out_open && out_valid && !out_take) spare_held <= group_next;
    if (!rst && spare_valid)
      assert (group_spare == spare_held) else $error("front_groups: spare group differs from the group held");
  end
`endif

  // the last flag is withheld in a restart cycle, or the cursor engine starts
  // a readout of the dropped batch while the restart clears its rows_done, and
  // the parser then takes the next header without waiting for the bases
  assign row_last = group_out.last && !restart;

  always_comb
    for (int i = 0; i < 4; i++) begin
      row_valid[i] = out_valid && group_out.rows[i];
      {row_partition[i], row_size[i]} = group_out.entry[i];
    end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      space <= 1'b1;
      needed <= rows_above;
      left_after <= rows_less_group;
      finished <= 1'b0;
    end else begin
      // space is registered from the counts of the next cycle: no queue holds
      // more than four entries. it is found with and without a take, and the
      // take selects one
      begin
        logic space_kept, space_taken;
        space_kept = 1'b1;
        space_taken = 1'b1;
        for (int i = 0; i < 4; i++) begin
          logic pop;
          logic [3:0] count;
          pop = take && needed[i];
          count = fifo_count[i] + 4'(size_valid[i]) - 4'(pop);
          if (size_valid[i]) fifo_write[i] <= fifo_write[i] + 3'd1;
          if (pop) fifo_read[i] <= fifo_read[i] + 3'd1;
          fifo_count[i] <= count;
          if (fifo_count[i] + 4'(size_valid[i]) > 4'd4) space_kept = 1'b0;
          if (fifo_count[i] + 4'(size_valid[i]) - 4'(needed[i]) > 4'd4) space_taken = 1'b0;
        end
        space <= take ? space_taken : space_kept;
      end
      if (take) begin
        for (int i = 0; i < 4; i++) needed[i] <= $signed(left_after) > $signed(13'(i));
        left_after <= left_after - 13'd4;
        if ($signed(left_after) <= 13'sd0) finished <= 1'b1;
      end
    end
  end

endmodule
