module scatter_lane
  import c2r_pkg::*;
  import front_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         granted,

  input  scatter_req_t data_req,
  input  logic         set_ready,
  output logic         data_ready,
  input  scatter_req_t slice_req,
  output logic         slice_ready,

  input  logic                  base_write,
  input  logic [5:0]            base_group,
  input  logic [3:0][12:0]      base_words,

  output chunk_t       chunk,
  input  logic         crossbar_ready,
  output logic         busy
);

  logic         take_data, take_slice;
  scatter_req_t looked;
  chunk_t       fifo [4];
  logic [1:0]   fifo_read, fifo_write;
  logic [2:0]   fifo_count;
  logic         pop;

  // a slice waits while the chunker offers a request, even one whose set
  // cannot leave yet, so the other lanes' rooms never reach the metadata lane
  logic room, space;

  assign space = room && !rst;
  assign data_ready = space;
  assign slice_ready = space && !data_req.valid;
  assign take_data = data_req.valid && set_ready;
  assign take_slice = slice_req.valid && slice_ready;

  // base table
  // The table is read at the partition on offer, before the take is known,
  // so the base is registered with the request and no base crosses the die.
  // Each bank of 16 rows selects its word before the register, and the bank
  // is chosen after it.
  logic [7:0]       lookup;
  logic [3:0][12:0] bank_word;
  logic [1:0]       bank_pick;
  logic [15:0]      base;

  assign lookup = data_req.valid ? data_req.partition : slice_req.partition;

  for (genvar b = 0; b < 4; b++) begin : banks
    (* ram_style = "distributed" *) logic [3:0][12:0] table_row [16];
    logic [3:0][12:0] row;

    always_ff @(posedge clk)
      if (base_write && base_group[5:4] == 2'(b)) table_row[base_group[3:0]] <= base_words;

    assign row = table_row[lookup[5:2]];

    always_ff @(posedge clk) bank_word[b] <= row[lookup[1:0]];
  end

  always_ff @(posedge clk) bank_pick <= lookup[7:6];

  assign base = {bank_word[bank_pick], 3'b000};

  // take register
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
        fifo[fifo_write].address <= base + looked.offset[15:0];
        fifo[fifo_write].length <= looked.length;
        fifo[fifo_write].data <= looked.data;
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(looked.valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] held_next;
    held_next = fifo_count + 3'(looked.valid) - 3'(pop);
    if (rst || restart) room <= 1'b1;
    else room <= take_data || take_slice ? held_next < 3'd3 : held_next < 3'd4;
  end

  always_comb begin
    chunk = fifo[fifo_read];
    chunk.valid = granted && fifo_count != 3'd0;
  end

  assign busy = looked.valid || fifo_count != 3'd0;

  // the top bit is dropped on purpose: a batch that reaches it has been dropped as oversize
  logic unused;
  assign unused = ^{looked.offset[16], looked.partition};

endmodule
