#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/cursor/ooc}
seed=${SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp

# synthesis with the block RAM instances of the cursor store
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $root/rtl/c2r_pkg.sv $root/rtl/core/cursor_engine.sv --top cursor_engine; synth_ecp5 -nowidelut -top cursor_engine -json $out/cursor_engine.json; tee -o $out/stat.txt stat"

grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' "$out/stat.txt"
python3 "$root/flow/ooc/check_cursor.py" "$out/cursor_engine.json"

# place and route, committed seed 1 unless SEED is given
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
