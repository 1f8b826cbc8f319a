#!/bin/sh
# out-of-context synthesis and place and route of the link units
set -eu
cd "$(dirname "$0")/../.."
out=${LINK_OUT:-build/link/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

# the same synthesis options as the whole design
yosys -l "$out/synth.log" -q -p "read_slang -D SYNTHESIS flow/primitives.sv rtl/c2r_pkg.sv rtl/lib/sync_bit.sv rtl/lib/flush_handshake.sv \
  rtl/lib/cdc_value.sv rtl/lib/activity_monitor.sv rtl/link/crc32_word.sv rtl/link/crc8_header.sv \
  rtl/link/lane_trainer.sv rtl/link/link_rx.sv rtl/link/ingress_fifo.sv rtl/link/egress_fifo.sv \
  rtl/link/link_tx.sv rtl/link/credit_control.sv rtl/link/link_monitor.sv flow/ooc/link_ooc.sv --top link_ooc; \
  synth_ecp5 -nowidelut -top link_ooc -json $out/link.json; tee -o $out/stat.txt stat"

# the committed seed is 1; further seeds run side by side, one core each
seeds=${LINK_SEEDS:-1}
pids=""
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/link.json" --pre-pack flow/ooc/link_clocks.py \
    --report "$out/seed$seed/report.json" --log "$out/seed$seed/pnr.log" --quiet &
  pids="$pids $!"
done

# a timing failure ends nextpnr with an error, which the check reports
for pid in $pids; do
  wait "$pid" || true
done

status=0
for seed in $seeds; do
  python3 flow/ooc/check_link.py "$out/stat.txt" "$out/seed$seed/pnr.log" || status=1
done
exit $status
