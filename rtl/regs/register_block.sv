module register_block
  import c2r_pkg::*;
#(
  parameter logic [7:0] IMAGE_FORMAT = FORMAT_PARTITION_ID,
  parameter int         CORE_WORDS   = 30,
  parameter int         LOG_DEPTH    = 512
) (
  input  logic        clk,
  input  logic        rst,

  // spi pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // domain state, asynchronous
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,
  input  logic        core_in_reset,
  input  logic        core_pll_locked,
  input  logic        tx_pll_locked,

  // soft resets, levels in reg_clk
  output logic        rx_reset,
  output logic        tx_reset,
  output logic        core_reset,
  output logic        reg_reset,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [CORE_WORDS-1:0][31:0] core_words,
  output logic        ingress_enable,
  output logic        egress_enable,
  output logic        counter_clear,
  input  logic        event_valid,
  input  logic [47:0] event_entry,
  output logic        event_ready,
  input  logic        host_trained,

  // rx_sclk side
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [15:0][16:0] rx_lanes,
  input  logic        rx_trained
);

  localparam int LOG_BITS = $clog2(LOG_DEPTH);

  localparam int WORD_STATUS = 29;

  // synchronizers
  logic sck_sync, cs_n_sync, mosi_sync;
  logic rx_in_reset_sync, tx_in_reset_sync, core_in_reset_sync;
  logic core_locked_sync, tx_locked_sync;

  sync_bit sck_synchronizer  (.clk(clk), .rst(rst), .in(spi_sck),  .out(sck_sync));
  sync_bit mosi_synchronizer (.clk(clk), .rst(rst), .in(spi_mosi), .out(mosi_sync));

  // The spi_cs_n synchronizer runs through the reg reset, and a transfer
  // opens only on a high sample taken on the last edge of the reset or
  // later. A transfer whose spi_cs_n falls in the first cycle after the
  // reset is then served, and one whose spi_cs_n was low when the reset
  // ended is not.
  logic cs_n_fresh;

  sync_bit #(.RESET_VALUE(1'b1)) cs_synchronizer (.clk(clk), .rst(1'b0), .in(spi_cs_n), .out(cs_n_sync));

  always_ff @(posedge clk) cs_n_fresh <= !rst;

  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_synchronizer   (.clk(clk), .rst(rst), .in(rx_in_reset),   .out(rx_in_reset_sync));
  sync_bit #(.RESET_VALUE(1'b1)) tx_reset_synchronizer   (.clk(clk), .rst(rst), .in(tx_in_reset),   .out(tx_in_reset_sync));
  sync_bit #(.RESET_VALUE(1'b1)) core_reset_synchronizer (.clk(clk), .rst(rst), .in(core_in_reset), .out(core_in_reset_sync));
  sync_bit core_lock_synchronizer (.clk(clk), .rst(rst), .in(core_pll_locked), .out(core_locked_sync));
  sync_bit tx_lock_synchronizer   (.clk(clk), .rst(rst), .in(tx_pll_locked),   .out(tx_locked_sync));

  // core status bits, sampled continuously for STATUS
  logic [3:0] core_bits_crossed, core_bits;
  logic       core_update;

  cdc_value #(.WIDTH(4)) core_status_crossing (
    .source_clk         (core_clk),
    .source_value       (core_words[WORD_STATUS][3:0]),
    .destination_clk    (clk),
    .destination_rst    (rst),
    .destination_value  (core_bits_crossed),
    .destination_update (core_update)
  );

  // a copy older than the last core reset must never be read
  logic core_fresh;

  always_ff @(posedge clk)
    if (rst || core_in_reset_sync) core_fresh <= 1'b0;
    else if (core_update)          core_fresh <= 1'b1;

  assign core_bits = core_fresh ? core_bits_crossed : '0;

  // rx flags, sampled continuously for STATUS
  logic [15:0] lane_trained, lane_trained_crossed, rx_lane_trained;
  logic        ingress_trained, ingress_trained_crossed;
  logic        rx_update;

  for (genvar lane = 0; lane < 16; lane++) begin : trained_bits
    assign rx_lane_trained[lane] = rx_lanes[lane][16];
  end

  cdc_value #(.WIDTH(17)) rx_status_crossing (
    .source_clk         (rx_clk),
    .source_value       ({rx_lane_trained, rx_trained}),
    .destination_clk    (clk),
    .destination_rst    (rst),
    .destination_value  ({lane_trained_crossed, ingress_trained_crossed}),
    .destination_update (rx_update)
  );

  // The crossing cannot reset its own copy, and its source side stops with
  // rx_sclk, so the copy is read only after an update that follows the rx
  // reset. Every sample taken after the reset began carries its reset values.
  logic rx_live;

  always_ff @(posedge clk)
    if (rst || rx_in_reset_sync) rx_live <= 1'b0;
    else if (rx_update)          rx_live <= 1'b1;

  assign lane_trained    = rx_live && !rx_in_reset_sync ? lane_trained_crossed : '0;
  assign ingress_trained = rx_live && !rx_in_reset_sync && ingress_trained_crossed;

  // the host's trained flag as core_clk keeps it through rx and core resets
  logic egress_trained;

  sync_bit host_trained_synchronizer (.clk(clk), .rst(1'b0), .in(host_trained), .out(egress_trained));

  // registers
  logic [31:0] scratch;
  logic [31:0] irq_status, irq_enable;
  logic [3:0]  control_resets;
  logic        control_ingress, control_egress;
  logic        clear_request;
  logic [31:0] log_lost;
  logic [31:0] high_latch;
  logic [15:0] high_latch_address;

  // control into core_clk, sent as disables so that a reset source means enabled
  logic [1:0] disables;
  logic       control_update;

  cdc_value #(.WIDTH(2)) control_crossing (
    .source_clk         (clk),
    .source_value       ({!control_egress, !control_ingress}),
    .destination_clk    (core_clk),
    .destination_rst    (core_rst),
    .destination_value  (disables),
    .destination_update (control_update)
  );

  assign ingress_enable = !disables[0];
  assign egress_enable  = !disables[1];

  // counter clear, four-phase handshake
  logic clear_seen_core, clear_acknowledge, clear_acknowledge_sync;

  sync_bit clear_synchronizer (.clk(core_clk), .rst(core_rst), .in(clear_request), .out(clear_acknowledge));
  sync_bit clear_return (.clk(clk), .rst(rst), .in(clear_acknowledge), .out(clear_acknowledge_sync));

  always_ff @(posedge core_clk)
    if (core_rst) clear_seen_core <= 1'b0;
    else          clear_seen_core <= clear_acknowledge;

  assign counter_clear = clear_acknowledge && !clear_seen_core;

  // log events from core_clk, four-phase handshake with the entry held
  logic        event_request, event_request_sync, event_acknowledge_sync, event_request_seen;
  logic [47:0] event_held;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      event_request <= 1'b0;
      event_held    <= '0;
    end else if (event_request) begin
      if (event_acknowledge_sync) event_request <= 1'b0;
    end else if (event_valid && !event_acknowledge_sync) begin
      event_request <= 1'b1;
      event_held    <= event_entry;
    end

  assign event_ready = !event_request && !event_acknowledge_sync;

  sync_bit event_synchronizer (.clk(clk), .rst(rst), .in(event_request), .out(event_request_sync));
  sync_bit event_return (.clk(core_clk), .rst(core_rst), .in(event_request_sync), .out(event_acknowledge_sync));

  always_ff @(posedge clk)
    if (rst) event_request_seen <= 1'b0;
    else     event_request_seen <= event_request_sync;

  logic core_event;
  assign core_event = event_request_sync && !event_request_seen;

  // The trained flags raise IRQ_STATUS bits only from their first valid copy
  // after a reg reset, so links that stayed trained through it raise none.
  // The host flag's synchronizer keeps running through the reset.
  logic rx_fresh;
  logic ingress_seen;
  logic egress_seen;

  always_ff @(posedge clk)
    if (rst) begin
      rx_fresh     <= 1'b0;
      ingress_seen <= 1'b0;
    end else begin
      if (rx_live) rx_fresh <= 1'b1;
      ingress_seen <= ingress_trained;
    end

  always_ff @(posedge clk) egress_seen <= egress_trained;

  logic        log_push;
  logic [47:0] log_entry;

  assign log_push  = core_event;
  assign log_entry = event_held;

  // error log
  (* no_rw_check *) logic [47:0] log_memory [LOG_DEPTH];
  logic [LOG_BITS-1:0] log_head, log_tail;
  logic [LOG_BITS:0]   log_level;
  logic [47:0]         log_oldest;
  logic                log_pop;
  logic                log_full;
  logic                log_present;

  assign log_full = log_level == (LOG_BITS + 1)'(LOG_DEPTH);

  always_ff @(posedge clk) begin
    if (log_push && !log_full) log_memory[log_tail] <= log_entry;
    log_oldest <= log_memory[log_head];
  end

  always_ff @(posedge clk)
    if (rst) begin
      log_head  <= '0;
      log_tail  <= '0;
      log_level <= '0;
    end else begin
      if (log_push && !log_full) log_tail <= log_tail + 1'b1;
      if (log_pop) log_head <= log_head + 1'b1;
      log_level <= log_level + (LOG_BITS + 1)'(log_push && !log_full) - (LOG_BITS + 1)'(log_pop);
    end

  // LOG_WORD0 and LOG_WORD1 show an entry one cycle after LOG_LEVEL counts
  // it, because the block RAM has no bypass for a read of the address being
  // written and that read is never used.
  always_ff @(posedge clk)
    if (rst) log_present <= 1'b0;
    else     log_present <= log_level != 0 && !log_pop;

  // spi receive
  logic        sck_seen;
  logic        sck_rise;
  logic [6:0]  edges;
  logic [23:0] command_address;
  logic [31:0] write_data;
  logic        transfer_valid;
  logic [7:0]  command;
  logic [15:0] address;

  assign sck_rise = sck_sync && !sck_seen;
  assign command  = command_address[23:16];
  assign address  = command_address[15:0];

  always_ff @(posedge clk)
    if (rst) begin
      sck_seen        <= 1'b0;
      edges           <= '0;
      command_address <= '0;
      write_data      <= '0;
      transfer_valid  <= 1'b0;
    end else begin
      sck_seen <= sck_sync;
      if (cs_n_sync) begin
        edges          <= '0;
        transfer_valid <= cs_n_fresh;
      end else if (sck_rise && transfer_valid) begin
        if (edges != 7'd127) edges <= edges + 1'b1;
        if (edges < 7'd24)   command_address <= {command_address[22:0], mosi_sync};
        else if (edges >= 7'd32 && edges < 7'd64) write_data <= {write_data[30:0], mosi_sync};
      end
    end

  // core and lane word reads
  // The word is taken in its own clock once its address bits have arrived,
  // five SCK periods ahead of the decision, and held under a four-phase
  // handshake until spi_cs_n rises. A reset of the word's domain drops the
  // acknowledge, and the word is taken again after it. A request is raised
  // only while its acknowledge is low, which keeps an acknowledge left high
  // by a stopped rx_sclk from passing for an answer.
  logic [4:0]  word_index, core_index;
  logic [3:0]  lane_index;
  logic        core_request, core_request_sync;
  logic        core_acknowledge, core_acknowledge_sync;
  logic [31:0] core_low, core_high;
  logic [31:0] core_word, core_pair_high;
  logic        lane_request, lane_request_sync;
  logic        lane_acknowledge, lane_acknowledge_sync;
  logic [16:0] lane_selected, lane_held, lane_word;
  logic        word_asked;

  assign word_asked = transfer_valid && !cs_n_sync && edges >= 7'd23;

  always_ff @(posedge clk)
    if (transfer_valid && edges == 7'd22)
      word_index <= command_address[7] ? 5'd26 + 5'(command_address[1:0]) : command_address[4:0];

  always_ff @(posedge clk)
    if (rst || cs_n_sync) begin
      core_request <= 1'b0;
      lane_request <= 1'b0;
    end else begin
      if (word_asked && !core_acknowledge_sync) core_request <= 1'b1;
      if (word_asked && !lane_acknowledge_sync) lane_request <= 1'b1;
    end

  // The index settles a whole SCK period before its request and is only
  // registered in each domain to keep the crossing path short.
  always_ff @(posedge core_clk) core_index <= word_index;

  always_ff @(posedge rx_clk) lane_index <= word_index[3:0];

  sync_bit core_request_synchronizer (.clk(core_clk), .rst(core_rst), .in(core_request), .out(core_request_sync));

  always_ff @(posedge core_clk)
    if (core_rst) core_acknowledge <= 1'b0;
    else          core_acknowledge <= core_request_sync;

  always_ff @(posedge core_clk)
    if (core_request_sync && !core_acknowledge) begin
      core_low <= 32'(core_index) < CORE_WORDS ? core_words[core_index] : '0;
      case (core_index[3:1])
        3'd0:    core_high <= core_words[1];
        3'd1:    core_high <= core_words[3];
        3'd2:    core_high <= core_words[5];
        3'd3:    core_high <= core_words[7];
        3'd4:    core_high <= core_words[9];
        default: core_high <= '0;
      endcase
    end

  sync_bit core_acknowledge_synchronizer (.clk(clk), .rst(rst), .in(core_acknowledge), .out(core_acknowledge_sync));

  logic core_taken, lane_taken;

  assign core_taken     = core_request && core_acknowledge_sync;
  assign core_word      = core_taken ? core_low : '0;
  assign core_pair_high = core_taken ? core_high : '0;

  sync_bit lane_request_synchronizer (.clk(rx_clk), .rst(rx_rst), .in(lane_request), .out(lane_request_sync));

  always_ff @(posedge rx_clk)
    if (rx_rst) lane_acknowledge <= 1'b0;
    else        lane_acknowledge <= lane_request_sync;

  // The lane is selected a cycle ahead of the hold, so the 16-to-1 choice
  // and the route to the held register fall in different rx_sclk cycles.
  // Each bit's choice takes a copy of the index of its own, kept apart in
  // synthesis, because a single copy stayed beside this block while the
  // lanes sit at the receiver.
  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : lane_choices
    logic [3:0] lane_choice;

    (* keep *) always_ff @(posedge rx_clk) lane_choice <= lane_index;

    always_ff @(posedge rx_clk) lane_selected[bit_index] <= rx_lanes[lane_choice][bit_index];
  end

  always_ff @(posedge rx_clk)
    if (lane_request_sync && !lane_acknowledge) lane_held <= lane_selected;

  sync_bit lane_acknowledge_synchronizer (.clk(clk), .rst(rst), .in(lane_acknowledge), .out(lane_acknowledge_sync));

  assign lane_taken = lane_request && lane_acknowledge_sync;
  assign lane_word  = lane_taken ? lane_held : '0;

  typedef enum logic [1:0] {DOMAIN_REG, DOMAIN_CORE, DOMAIN_RX} domain_e;

  domain_e domain;

  always_comb
    if (address >= 16'h0100 && address < 16'h0200 || address >= 16'h0300 && address < 16'h0400)
      domain = DOMAIN_CORE;
    else if (address >= 16'h0400 && address < 16'h0440)
      domain = DOMAIN_RX;
    else
      domain = DOMAIN_REG;

  logic domain_in_reset;

  always_comb
    case (domain)
      DOMAIN_CORE: domain_in_reset = core_in_reset_sync;
      DOMAIN_RX:   domain_in_reset = rx_in_reset_sync;
      default:     domain_in_reset = 1'b0;
    endcase

  // register read
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        word_missing;
  assign status_word = {lane_trained, 5'd0, core_bits[3:1], core_in_reset_sync,
                        tx_in_reset_sync, rx_in_reset_sync, tx_locked_sync, core_locked_sync,
                        egress_trained, ingress_trained, core_bits[0]};

  always_comb begin
    read_value   = '0;
    word_missing = 1'b0;
    case (address)
      16'h0000: read_value = {16'hC2E0, IMAGE_FORMAT, 8'd1};
      16'h0004: read_value = {22'd0, control_egress, control_ingress, 5'd0, control_resets[2:0]};
      16'h0008: read_value = status_word;
      16'h000C: read_value = scratch;
      16'h0014: read_value = irq_status;
      16'h0018: read_value = irq_enable;
      16'h0200: read_value = {22'd0, log_level};
      16'h0204: read_value = log_present ? {16'd0, log_oldest[39:32], log_oldest[47:40]} : '0;
      16'h0208: read_value = log_present ? log_oldest[31:0] : '0;
      16'h0300, 16'h0304, 16'h0308: begin
        read_value   = core_word;
        word_missing = !core_taken;
      end
      default: begin
        if (address >= 16'h0100 && address <= 16'h0164 && address[1:0] == 2'd0) begin
          word_missing = !core_taken;
          if (address == 16'h0164) begin
            read_value = core_word + log_lost;
          end else if (address < 16'h0128 && address[2] && high_latch_address == {address[15:3], 1'b0, address[1:0]}) begin
            read_value   = high_latch;
            word_missing = 1'b0;
          end else begin
            read_value = core_word;
          end
        end
        if (address >= 16'h0400 && address < 16'h0440 && address[1:0] == 2'd0) begin
          read_value   = {15'd0, lane_word};
          word_missing = !lane_taken;
        end
      end
    endcase
  end

  // decision at the 28th rising edge
  logic        decided_ready;
  logic        decided_entry;
  logic [31:0] read_data;
  logic        decide;
  logic        answer_ready;

  assign decide = sck_rise && transfer_valid && !cs_n_sync && edges == 7'd27;

  // A word read from another domain that has not arrived by the decision is
  // answered not ready. Its clock may have stopped before the clock monitor
  // resets the domain, and a zero answered ready would pass for its value.
  assign answer_ready = !domain_in_reset && !(command == 8'h80 && word_missing);

  always_ff @(posedge clk)
    if (rst) begin
      decided_ready      <= 1'b0;
      decided_entry      <= 1'b0;
      read_data          <= '0;
      high_latch         <= '0;
      high_latch_address <= 16'hFFFF;
    end else if (decide) begin
      decided_ready <= answer_ready;
      decided_entry <= log_present;
      read_data     <= command == 8'h80 && answer_ready ? read_value : '0;
      if (command == 8'h80 && answer_ready && address >= 16'h0100 && address < 16'h0128 && !address[2]) begin
        high_latch         <= core_pair_high;
        high_latch_address <= address;
      end
    end

  // miso shifts after each rising edge, bit k+1 after edge k
  logic [7:0] status_byte;

  assign status_byte = (decide ? answer_ready : decided_ready) ? 8'hA5 : 8'hA0;

  always_ff @(posedge clk)
    if (rst || cs_n_sync) spi_miso <= 1'b0;
    else if (sck_rise && transfer_valid) begin
      if (edges >= 7'd23 && edges < 7'd31)      spi_miso <= status_byte[3'(7'd30 - edges)];
      else if (edges >= 7'd31 && edges < 7'd63) spi_miso <= command == 8'h80 && read_data[5'(7'd62 - edges)];
      else                                      spi_miso <= 1'b0;
    end

  // end of transfer
  logic cs_n_seen;
  logic transfer_end;
  logic complete;
  logic write_now, write_ignored;

  always_ff @(posedge clk)
    if (rst) cs_n_seen <= 1'b1;
    else     cs_n_seen <= cs_n_sync;

  assign transfer_end  = cs_n_sync && !cs_n_seen && transfer_valid;
  assign complete      = transfer_end && edges == 7'd64;
  assign write_now     = complete && command == 8'h00 && decided_ready && !domain_in_reset;
  assign write_ignored = complete && command == 8'h00 && (!decided_ready || domain_in_reset);
  assign log_pop       = complete && command == 8'h80 && address == 16'h0208 && decided_ready && decided_entry;

  // register writes and events
  logic [10:0] irq_events;
  logic [7:0]  entry_kind;

  assign entry_kind = event_held[47:40];

  always_comb begin
    irq_events = '0;
    if (core_event) begin
      irq_events[0] = entry_kind == 8'd1;
      irq_events[1] = entry_kind == 8'd2;
      irq_events[2] = entry_kind == 8'd3;
      irq_events[3] = entry_kind == 8'd5;
      irq_events[4] = entry_kind == 8'd6;
      irq_events[5] = entry_kind == 8'd7;
    end
    irq_events[6]  = rx_fresh && ingress_trained && !ingress_seen;
    irq_events[7]  = egress_trained && !egress_seen;
    irq_events[8]  = log_level != 0;
    irq_events[9]  = log_push && log_full;
    irq_events[10] = write_ignored;
  end

  always_ff @(posedge clk)
    if (rst) begin
      scratch         <= '0;
      irq_status      <= '0;
      irq_enable      <= '0;
      control_resets  <= '0;
      control_ingress <= 1'b1;
      control_egress  <= 1'b1;
      clear_request   <= 1'b0;
      log_lost        <= '0;
    end else begin
      control_resets[3] <= 1'b0;
      if (clear_acknowledge_sync) clear_request <= 1'b0;
      if (log_push && log_full) log_lost <= log_lost + 1'b1;

      if (write_now)
        case (address)
          16'h0004: begin
            control_resets  <= write_data[3:0];
            control_ingress <= write_data[8];
            control_egress  <= write_data[9];
          end
          16'h000C: scratch    <= write_data;
          16'h0014: irq_status <= irq_status & ~write_data;
          16'h0018: irq_enable <= write_data & 32'h0000_07FF;
          16'h0180: if (write_data[0]) begin
            clear_request <= 1'b1;
            log_lost      <= '0;
          end
          default: ;
        endcase

      // an event wins over a clear of the same bit
      irq_status[10:0] <= (write_now && address == 16'h0014 ? irq_status[10:0] & ~write_data[10:0] : irq_status[10:0])
                          | irq_events;
    end

  assign rx_reset   = control_resets[0];
  assign tx_reset   = control_resets[1];
  assign core_reset = control_resets[2];
  assign reg_reset  = control_resets[3];

  always_ff @(posedge clk)
    if (rst) irq_n <= 1'b1;
    else     irq_n <= !(|(irq_status & irq_enable));

  logic unused;
  assign unused = ^{control_update, high_latch_address[1:0]};

endmodule
