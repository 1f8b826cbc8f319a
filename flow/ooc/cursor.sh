#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/cursor/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

# synthesis, keeping the replicated store read addresses apart
yosys -q -l "$out/synth.log" -p "read_slang $root/rtl/c2r_pkg.sv $root/rtl/core/cursor_engine.sv --top cursor_engine; proc; select -set replicas w:s3_address %ci1:+\$dff[Q] t:\$dff %i; setattr -set keep 1 @replicas; synth_ecp5 -nowidelut -top cursor_engine -json $out/cursor_engine.json; tee -o $out/stat.txt stat"

grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' "$out/stat.txt"
# 16 cursor copies of 128 cells and 16 base table banks of 16 cells
dpr=$(awk '$2 == "TRELLIS_DPR16X4" { count = $1 } END { print count + 0 }' "$out/stat.txt")
if [ "${dpr:-0}" -ne 2304 ] || grep -qE '^ +[0-9]+ +DP16KD$' "$out/stat.txt"; then
  echo "FAIL: ${dpr:-no} TRELLIS_DPR16X4 instead of 2304, or EBR in the netlist"
  exit 1
fi

# place and route on the committed seed
seed=1
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/cursor_engine.json" --pre-pack "$root/flow/ooc/cursor_clocks.py" \
  --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1 || status=$?

grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' "$out/pnr.log" | tail -n 4 || true
grep "Max frequency for clock" "$out/pnr.log" | tail -n 1 || true
python3 "$root/flow/ooc/fmax_check.py" "$out/pnr.log" core_clk 125
if [ "$status" -ne 0 ]; then
  echo "FAIL: nextpnr-ecp5 exited with status $status"
  exit 1
fi
