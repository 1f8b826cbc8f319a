#!/bin/sh
# out-of-context timing of the egress side units at 125 MHz
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/egress/ooc}
seed=${SEED:-1}
units=${UNITS:-egress_builder write_watermark batch_control core_status}
mkdir -p "$out"
export TMPDIR=/tmp

status=0
for unit in $units; do
  if [ -f "$root/rtl/core/$unit.sv" ]; then
    source="$root/rtl/core/$unit.sv"
  elif [ -f "$root/rtl/regs/$unit.sv" ]; then
    source="$root/rtl/regs/$unit.sv"
  else
    echo "FAIL: no source for $unit"
    status=1
    continue
  fi

  mkdir -p "$out/$unit"
  yosys -q -l "$out/$unit/synth.log" -p "read_slang -D SYNTHESIS $root/rtl/c2r_pkg.sv $root/rtl/lib/sync_bit.sv $root/rtl/lib/cdc_value.sv $source --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit/$unit.json; tee -o $out/$unit/stat.txt stat"
  grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' "$out/$unit/stat.txt" || true

  pnr=0
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/$unit/$unit.json" --pre-pack "$root/flow/ooc/egress_clocks.py" \
    --report "$out/$unit/report.json" -l "$out/$unit/pnr.log" > /dev/null 2>&1 || pnr=$?

  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' "$out/$unit/pnr.log" | tail -n 4 || true
  python3 "$root/flow/ooc/fmax_check.py" "$out/$unit/pnr.log" clk 125 || status=1
  if [ "$unit" = core_status ]; then
    python3 "$root/flow/ooc/fmax_check.py" "$out/$unit/pnr.log" rx_clk 150 || status=1
  fi
  if [ "$pnr" -ne 0 ]; then
    echo "FAIL: nextpnr-ecp5 exited with status $pnr for $unit"
    status=1
  fi
done
exit $status
