module scatter_lane
  import c2r_pkg::*;
  import front_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         granted,

  input  scatter_req_t data_req,
  output logic         data_ready,
  input  scatter_req_t slice_req,
  output logic         slice_ready,

  output logic [7:0]   base_address,
  input  logic [16:0]  base_data,

  output chunk_t       chunk,
  input  logic         crossbar_ready,
  output logic         busy
);

  logic         space;
  logic         take_data, take_slice;
  scatter_req_t looked;
  chunk_t       fifo [4];
  logic [1:0]   fifo_read, fifo_write;
  logic [2:0]   fifo_count;
  logic         pop;

  // the room is a register found for the next cycle, with and without a
  // take, which selects, so the chunker's ready starts at a register
  logic room;

  assign space = room && !rst;
  assign data_ready = space;
  assign slice_ready = space && !data_req.valid;
  assign take_data = data_req.valid && space;
  assign take_slice = slice_req.valid && slice_ready;
  assign base_address = take_data ? data_req.partition : slice_req.partition;

  // base table answers one cycle after the address
  always_ff @(posedge clk) begin
    if (rst || restart) looked.valid <= 1'b0;
    else looked.valid <= take_data || take_slice;
    if (take_data) looked[$bits(scatter_req_t)-2:0] <= data_req[$bits(scatter_req_t)-2:0];
    else looked[$bits(scatter_req_t)-2:0] <= slice_req[$bits(scatter_req_t)-2:0];
  end

  assign pop = granted && fifo_count != 3'd0 && crossbar_ready;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (looked.valid) begin
        fifo[fifo_write].valid <= 1'b1;
        fifo[fifo_write].address <= base_data[15:0] + looked.offset[15:0];
        fifo[fifo_write].length <= looked.length;
        fifo[fifo_write].data <= looked.data;
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(looked.valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] count_next;
    count_next = fifo_count + 3'(looked.valid) - 3'(pop);
    if (rst || restart) room <= 1'b1;
    else room <= take_data || take_slice ? count_next < 3'd3 : count_next < 3'd4;
  end

  always_comb begin
    chunk = fifo[fifo_read];
    chunk.valid = granted && fifo_count != 3'd0;
  end

  assign busy = looked.valid || fifo_count != 3'd0;

  // the top bits are dropped on purpose: a batch that reaches them has been dropped as oversize
  logic unused;
  assign unused = ^{base_data[16], looked.offset[16], looked.partition};

endmodule
