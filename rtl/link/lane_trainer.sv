module lane_trainer #(
  parameter int TAPS   = 128,
  parameter int WINDOW = 128,
  parameter int RUN    = 48,
  parameter int SETTLE = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,

  output logic       delay_load_n,
  output logic       delay_move,
  output logic       align_word,
  output logic       done,
  output logic       failed
);

  localparam int TAP_WIDTH   = $clog2(TAPS + 1);
  localparam int COUNT_WIDTH = $clog2(WINDOW > SETTLE ? WINDOW : SETTLE);
  localparam int RUN_WIDTH   = $clog2(RUN + 1) > 4 ? $clog2(RUN + 1) : 4;

  typedef enum logic [3:0] {
    LOAD, SETTLE_SCAN, OBSERVE, STEP, CHOOSE, LOAD_CENTRE, STEP_CENTRE,
    SETTLE_ALIGN, ALIGN, SLIP, DONE, FAIL
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] count;
  logic [RUN_WIDTH-1:0]   run;
  logic [3:0]             previous;
  logic                   stable;
  logic [TAP_WIDTH-1:0]   tap;
  logic [TAP_WIDTH-1:0]   good_length;
  logic [TAP_WIDTH-1:0]   best_end;
  logic [TAP_WIDTH-1:0]   best_half;
  logic [TAP_WIDTH-1:0]   best_length;
  logic [2:0]             slips;

  logic one_hot;
  logic repeated;

  assign one_hot  = nibble == 4'b0001 || nibble == 4'b0010 || nibble == 4'b0100 || nibble == 4'b1000;
  assign repeated = one_hot && nibble == previous;

  always_ff @(posedge clk)
    if (rst) begin
      state        <= LOAD;
      count        <= '0;
      run          <= '0;
      previous     <= '0;
      stable       <= 1'b0;
      tap          <= '0;
      good_length  <= '0;
      best_end     <= '0;
      best_half    <= '0;
      best_length  <= '0;
      slips        <= '0;
      delay_load_n <= 1'b0;
      delay_move   <= 1'b0;
      align_word   <= 1'b0;
    end else begin
      previous <= nibble;
      case (state)

        // eye scan from tap 0 upwards
        LOAD: begin
          delay_load_n <= 1'b0;
          tap          <= '0;
          good_length  <= '0;
          best_length  <= '0;
          count        <= count + 1'b1;
          if (count == 3) begin
            delay_load_n <= 1'b1;
            count        <= '0;
            state        <= SETTLE_SCAN;
          end
        end

        SETTLE_SCAN: begin
          count  <= count + 1'b1;
          run    <= '0;
          stable <= 1'b0;
          if (count == COUNT_WIDTH'(SETTLE - 1)) begin
            count <= '0;
            state <= OBSERVE;
          end
        end

        // A tap is good when it shows a long run of one training nibble. The
        // run counter may wrap once stable is set.
        OBSERVE: begin
          count <= count + 1'b1;
          run   <= repeated ? run + 1'b1 : '0;
          if (run == RUN_WIDTH'(RUN)) stable <= 1'b1;
          if (count == COUNT_WIDTH'(WINDOW - 1)) begin
            count <= '0;
            if (stable) begin
              good_length <= good_length + 1'b1;
              if (good_length >= best_length) begin
                best_length <= good_length + 1'b1;
                best_end    <= tap;
                best_half   <= good_length >> 1;
              end
            end else begin
              good_length <= '0;
            end
            state <= tap == TAP_WIDTH'(TAPS - 1) ? CHOOSE : STEP;
          end
        end

        STEP: begin
          count      <= count + 1'b1;
          delay_move <= count < 2;
          if (count == 3) begin
            tap   <= tap + 1'b1;
            count <= '0;
            state <= SETTLE_SCAN;
          end
        end

        // Centre of the widest good window, best_end minus best_half. The tap
        // counter starts at its complement and counts up to all ones, which
        // reuses the scan's incrementer.
        CHOOSE: begin
          tap   <= ~best_end + best_half;
          state <= best_length == '0 ? FAIL : LOAD_CENTRE;
        end

        LOAD_CENTRE: begin
          delay_load_n <= 1'b0;
          count        <= count + 1'b1;
          if (count == 3) begin
            delay_load_n <= 1'b1;
            count        <= '0;
            state        <= &tap ? SETTLE_ALIGN : STEP_CENTRE;
          end
        end

        STEP_CENTRE: begin
          count      <= count + 1'b1;
          delay_move <= count < 2;
          if (count == 3) begin
            tap   <= tap + 1'b1;
            count <= '0;
            state <= tap == {{(TAP_WIDTH - 1){1'b1}}, 1'b0} ? SETTLE_ALIGN : STEP_CENTRE;
          end
        end

        // word boundary: the training nibble must read 4'b0001
        SETTLE_ALIGN: begin
          count <= count + 1'b1;
          run   <= '0;
          if (count == COUNT_WIDTH'(SETTLE - 1)) begin
            count <= '0;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          run <= repeated ? run + 1'b1 : '0;
          if (run == 8) begin
            if (nibble == 4'b0001) state <= DONE;
            else if (slips == 3'd7) state <= FAIL;
            else begin
              slips <= slips + 1'b1;
              count <= '0;
              state <= SLIP;
            end
          end
        end

        SLIP: begin
          count      <= count + 1'b1;
          align_word <= count < 2;
          if (count == 3) begin
            count <= '0;
            state <= SETTLE_ALIGN;
          end
        end

        DONE: ;

        default: ;
      endcase
    end

  assign done   = state == DONE;
  assign failed = state == FAIL;

endmodule
