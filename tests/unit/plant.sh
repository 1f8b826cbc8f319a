#!/usr/bin/env bash
# usage: plant.sh [BENCH...], with UNIT_RTL naming another RTL tree to copy
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
base=${UNIT_RTL:-$root/rtl}
work=$root/build/unit/planted

# bench, file, sed expression
faults=(
  "crc|link/crc32_word.sv|s/32'hEDB8_8320 : 32'h0/32'hEDB8_8321 : 32'h0/"
  "crc|link/crc8_header.sv|s/8'h07 : 8'h00/8'h0B : 8'h00/"
  "secded|lib/secded_pkg.sv|s/8'hC7, 8'h8F/8'h8F, 8'hC7/"
  "secded|core/staging_bank.sv|s/old1 <= tag0.partial \\&\\& !tag0.forwarded ? check_read_word\\[tag0.half\\] : 8'h00;/old1 <= 8'h00;/"
  "staging|c2r_pkg.sv|s/{3'b000, word\\[12\\]}/{3'b000, 1'b0}/"
  "cursor|core/cursor_engine.sv|s/if (s5_match1\\[i\\]\\[j\\]) start |= s6_value\\[j\\];/if (s5_match1[i][j]) start |= '0;/"
  "cursor|core/cursor_engine.sv|s/15'(s6_value\\[i\\]\\[16:3\\]) + 15'(|s6_value\\[i\\]\\[2:0\\])/15'(s6_value[i][16:3])/"
  "egress|core/batch_control.sv|s/(INDEX_BITS+1)'(RECORDS);/(INDEX_BITS+1)'(RECORDS + 1);/"
  "egress|core/batch_control.sv|s/record_sequence\\[head_index\\] == notice_sent_sequence;/1'b1;/"
  "egress|core/batch_control.sv|s/if (chunk_taken) half_written\\[filling_half\\] <= 1'b1;/if (chunk_taken) half_written[filling_half] <= 1'b0;/"
  "egress|core/batch_control.sv|s/sweep_top <= half_top\\[!sweep_ready\\[0\\]\\];/sweep_top <= half_top[!sweep_ready[0]] - 9'd1;/"
  "staging_bytes|core/staging_bank.sv|s/sweep_address <= sweep_top;/sweep_address <= sweep_top - 9'd1;/"
  "egress|core/egress_builder.sv|s/next_words = 14'((next_block.entry.bytes + 17'd7) >> 3);/next_words = 14'(next_block.entry.bytes >> 3);/"
  "link|link/ingress_fifo.sv|s/assign marker_base = rollback ? commit_pointer : work_pointer;/assign marker_base = work_pointer;/"
  "link|link/ingress_fifo.sv|s/<= {5'b10000, 64'd0};/<= {5'b00000, 64'd0};/"
  "link_rx|link/link_rx.sv|s/index == 7'd1;/index == 7'd3;/"
  "link_rx|link/link_rx.sv|s/epoch_match .. !sent_match;/!sent_match;/"
  "link_rx|link/link_rx.sv|s/h_kind == FRAME_IDLE .. lost;/h_kind == FRAME_IDLE;/"
  "link_rx|link/link_rx.sv|s/check_close <= card_match .. batch_open .. /check_close <= card_match \\&\\& /"
  "front|core/scatter_lane.sv|s/<= base + looked.offset\\[15:0\\];/<= looked.offset[15:0];/"
  "front|core/meta_lane.sv|s/remaining > 8'd4 ? 3'd4 : remaining\\[2:0\\];/remaining > 8'd4 ? 3'd4 : remaining[2:0] + 3'd1;/"
  "scatter|core/scatter_lane.sv|s/<= base + looked.offset\\[15:0\\];/<= looked.offset[15:0];/"
  "scatter|core/scatter_lane.sv|s/assign slice_ready = space .. !data_req.valid;/assign slice_ready = space;/"
  "scatter|core/scatter_lane.sv|s/: held_next < 3'd4;/: held_next < 3'd3;/"
  "egress_fifo|link/egress_fifo.sv|s/FIRST_FRAME_WORDS = 7'd2;/FIRST_FRAME_WORDS = 7'd4;/"
  "egress_fifo|link/egress_fifo.sv|s/: current.length == FIRST_FRAME_WORDS - 7'd1;/: current.length == FIRST_FRAME_WORDS - 7'd2;/"
  "egress_fifo|link/egress_fifo.sv|s/if (units_restart) units_written <= '0;/units_written <= '0;/"
  "link_tx|link/link_tx.sv|s/assign notice_in_flight = notice_busy ||/assign notice_in_flight = 1'b0 ||/"
  "link_tx|link/link_tx.sv|s/: {crc, ~crc};/: {~crc, crc};/"
  "link_tx|link/link_tx.sv|s/int         IDLE_INTERVAL = 140/int         IDLE_INTERVAL = 160/"
  "registers|regs/register_block.sv|s/8'hA5 : 8'hA0;/8'hA5 : 8'hA5;/"
  "registers|regs/register_block.sv|s/{16'd0, log_oldest\\[39:32\\], log_oldest\\[47:40\\]}/{16'd0, log_oldest[47:40], log_oldest[39:32]}/"
  "registers|regs/register_block.sv|s/assign log_full = log_level == (LOG_BITS + 1)'(LOG_DEPTH);/assign log_full = 1'b0;/"
)

# a bench with listed misses counts as passing when exactly those cases fail
source "$here/misses.sh"

survived=0
for n in "${!faults[@]}"; do
  IFS='|' read -r bench file expression <<< "${faults[$n]}"
  if [ $# -gt 0 ] && [[ " $* " != *" $bench "* ]]; then continue; fi
  copy=$work/$n
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$base" "$copy/rtl"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$base/$file" "$copy/rtl/$file"; then
    echo "fault $n ($bench, $file): expression does not change the file"
    survived=$((survived + 1))
    continue
  fi
  UNIT_RTL=$copy/rtl UNIT_OUT=$copy "$here/$bench/run.sh" > "$copy/log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] || fails_only_listed "$bench" "$(cat "$copy/log")"; then
    echo "fault $n ($bench, $file): survived"
    survived=$((survived + 1))
  else
    echo "fault $n ($bench, $file): caught, $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/log" || echo 'no closing line')"
  fi
done

echo "$survived survived"
[ "$survived" -eq 0 ]
