// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_credit;
  import c2r_pkg::*;

  `include "check.svh"

  logic clk, rx_clk;
  logic rst, rx_rst;

  initial begin
    clk = 1'b0;
    forever #5333 clk = !clk;
  end

  initial begin
    rx_clk = 1'b0;
    #1100;
    forever #3333 rx_clk = !rx_clk;
  end

  logic             far_update, far_trained;
  logic [3:0]       far_epoch;
  logic [8:0]       far_grant, far_sent, far_received;
  logic             ingress_flushing, pair_read, ingress_enable;
  logic [1:0]       pair_units;
  logic [12:0]      work_backlog;
  logic [5:0]       work_cost;
  logic signed [7:0] work_step;
  assign work_step = 8'sd4 - signed'({2'b00, work_cost});
  logic [13:0]      work_section_words;
  logic [15:0]      batch_words_left;
  logic             egress_flushing, units_restart, egress_credit, host_trained;
  logic [8:0]       units_written, grant;
  logic [3:0]       epoch;
  logic [2:0][31:0] words;
  logic             unused;

  assign unused = ^words;

  // the core registers the parser's take before the credit counts it
  logic       pair_taken;
  logic [1:0] pair_taken_units;

  always_ff @(posedge clk) begin
    pair_taken       <= !rst && pair_read;
    pair_taken_units <= pair_units;
  end

  credit_control dut (
    .clk, .rst, .board_rst (1'b0), .rx_clk, .rx_rst,
    .far_update, .far_epoch, .far_grant, .far_sent, .far_received, .far_trained,
    .ingress_flushing, .pair_taken, .pair_taken_units, .ingress_enable,
    .work_backlog, .work_cost, .work_step, .work_section_words, .batch_words_left,
    .egress_flushing, .units_restart, .units_written, .egress_credit,
    .host_trained, .epoch, .grant, .words
  );

  // the grant never passes S + W - (R - F), counted here from the headers and reads
  int sent_seen, received_seen, freed_seen;
  bit window_check = 1'b1;
  always @(posedge clk)
    if (!rst && sent_seen >= 0 && window_check)
      check(9'(9'(sent_seen + INGRESS_WINDOW_UNITS - received_seen + freed_seen) - grant) <= 9'(INGRESS_WINDOW_UNITS),
            $sformatf("grant %0d passes S %0d + W - (R %0d - F %0d)", grant, sent_seen, received_seen, freed_seen));

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one good host header, as link_rx reports it
  task automatic host_header(input logic [3:0] epoch_value, input logic [8:0] grant_value, input int sent, input int received, input bit trained);
    @(negedge rx_clk);
    far_epoch = epoch_value;
    far_grant = grant_value;
    far_sent = 9'(sent);
    far_received = 9'(received);
    far_trained = trained;
    far_update = 1'b1;
    @(negedge rx_clk);
    far_update = 1'b0;
    if (epoch_value == epoch) begin
      sent_seen = sent;
      received_seen = received;
    end
    core_cycles(20);
  endtask

  task automatic read_units(input int units);
    for (int i = 0; i < units; i++) begin
      @(negedge clk);
      pair_read = 1'b1;
      pair_units = 2'd1;
      @(negedge clk);
      freed_seen++;
      pair_read = 1'b0;
      pair_units = 2'd0;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    rx_rst = 1'b1;
    egress_flushing = 1'b1;
    sent_seen = -1;
    freed_seen = 0;
    core_cycles(8);
    rst = 1'b0;
    rx_rst = 1'b0;
    core_cycles(6);
    egress_flushing = 1'b0;
    core_cycles(4);
  endtask

  int first_epoch;

  initial begin
    rst = 1'b1;
    rx_rst = 1'b1;
    sent_seen = -1;
    received_seen = 0;
    freed_seen = 0;
    {far_update, far_trained, far_epoch, far_grant, far_sent, far_received} = '0;
    {ingress_flushing, pair_read, pair_units} = '0;
    ingress_enable = 1'b1;
    work_backlog = '0;
    work_cost = 6'd4;
    work_section_words = '0;
    batch_words_left = '0;
    egress_flushing = 1'b1;
    units_written = '0;
    core_cycles(10);
    rst = 1'b0;
    rx_rst = 1'b0;
    core_cycles(2);

    begin_case("egress count restarts in the flush of a core reset");
    check(units_restart, "units_restart low while the egress fifo is still flushing after the reset");
    egress_flushing = 1'b0;
    core_cycles(2);
    check(!units_restart, "units_restart still high after the flush");
    end_case();

    begin_case("epoch steps at the end of every core reset");
    first_epoch = int'(epoch);
    core_reset();
    check(int'(epoch) == (first_epoch + 1) % 16, $sformatf("epoch %0d after a core reset, was %0d", epoch, first_epoch));
    check(grant == '0, "grant not zero after a core reset");
    end_case();

    begin_case("no grant before a host header of the card epoch");
    core_cycles(40);
    check(grant == '0, $sformatf("grant %0d without any host header", grant));
    host_header(epoch + 4'd1, 50, 0, 0, 1'b1);
    core_cycles(40);
    check(grant == '0, $sformatf("grant %0d from a header of another epoch", grant));
    check(!egress_credit, "egress credit from a header of another epoch");
    end_case();

    begin_case("unknown batch: queued work holds the grant at 94 cycles");
    host_header(epoch, 0, 0, 0, 1'b1);
    core_cycles(80);
    check(grant == 9'd5, $sformatf("grant %0d with nothing read, expected 5 units (80 words at one cycle)", grant));
    check(host_trained, "host trained flag not taken");
    end_case();

    begin_case("words inside the batch being read are granted up to the window");
    batch_words_left = 16'd1000;
    work_section_words = 14'd900;
    core_cycles(80);
    check(grant == 9'(INGRESS_WINDOW_UNITS), $sformatf("grant %0d inside a long section, expected the window", grant));
    end_case();

    begin_case("units read are granted again");
    host_header(epoch, 0, 8, 8, 1'b1);
    read_units(3);
    core_cycles(60);
    check(grant == 9'd11, $sformatf("grant %0d after three units read, expected 11", grant));
    end_case();

    begin_case("lost units come back with the next header");
    host_header(epoch, 0, 13, 11, 1'b1);
    core_cycles(60);
    check(grant == 9'd13, $sformatf("grant %0d after two lost units, expected 13", grant));
    end_case();

    begin_case("a flush forgets the counts and freed units");
    @(negedge clk);
    ingress_flushing = 1'b1;
    sent_seen = -1;
    core_cycles(10);
    check(dut.freed == '0, "freed units kept through a flush");
    freed_seen = 0;
    ingress_flushing = 1'b0;
    batch_words_left = '0;
    work_section_words = '0;
    core_cycles(60);
    check(grant == 9'd13, $sformatf("grant %0d moved without a new header after the flush", grant));
    host_header(epoch, 0, 13, 0, 1'b1);
    core_cycles(60);
    check(grant == 9'd18, $sformatf("grant %0d after the flush, expected 18 (five units of one-cycle words)", grant));
    end_case();

    begin_case("the unit that ends a batch waits for its last section and the work");
    @(negedge clk);
    ingress_flushing = 1'b1;
    sent_seen = -1;
    core_cycles(10);
    freed_seen = 0;
    ingress_flushing = 1'b0;
    batch_words_left = 16'd120;
    work_section_words = 14'd8;
    work_cost = 6'd16;
    host_header(epoch, 0, 18, 0, 1'b1);
    core_cycles(60);
    check(grant == 9'd25, $sformatf("grant %0d, expected 25, the last unit wholly before the batch's end", grant));
    work_section_words = 14'd120;
    work_cost = 6'd4;
    work_backlog = 13'd100;
    core_cycles(60);
    check(grant == 9'd25, $sformatf("grant %0d with 100 cycles queued, expected 25", grant));
    work_backlog = 13'd0;
    work_cost = 6'd16;
    core_cycles(60);
    check(grant == 9'd25, $sformatf("grant %0d at four cycles a word, expected 25", grant));
    ingress_enable = 1'b0;
    read_units(4);
    batch_words_left = 16'd56;
    work_section_words = 14'd56;
    work_cost = 6'd5;
    core_cycles(60);
    check(grant == 9'd25, $sformatf("grant %0d moved while ingress_enable was low", grant));
    ingress_enable = 1'b1;
    core_cycles(60);
    check(grant == 9'd27, $sformatf("grant %0d at 1.25 cycles a word, expected 27 (94 cycles)", grant));
    end_case();

    begin_case("egress credit needs five units over the units cut");
    units_written = 9'd100;
    host_header(epoch, 104, 18, 0, 1'b1);
    core_cycles(4);
    check(!egress_credit, "egress credit with 4 units ahead");
    host_header(epoch, 105, 18, 0, 1'b1);
    core_cycles(4);
    check(egress_credit, "no egress credit with 5 units ahead");
    units_written = 9'd101;
    core_cycles(4);
    check(!egress_credit, "egress credit kept after a unit was cut");
    end_case();

    begin_case("a count behind the grant moves nothing");
    window_check = 1'b0;
    host_header(epoch, 105, 2, 0, 1'b1);
    batch_words_left = 16'd1000;
    work_section_words = 14'd900;
    core_cycles(80);
    check(grant == 9'd27, $sformatf("grant %0d after a header whose target is behind it, expected 27", grant));
    end_case();

    begin_case("host trained survives an rx reset");
    @(negedge rx_clk);
    rx_rst = 1'b1;
    repeat (10) @(negedge rx_clk);
    rx_rst = 1'b0;
    core_cycles(30);
    check(host_trained, "host trained flag lost in an rx reset");
    host_header(epoch, 105, 18, 0, 1'b0);
    check(!host_trained, "host untrained not taken");
    end_case();

    finish_report();
  end

endmodule
