#!/bin/sh
set -eu

# The unit testbench on the cursor engine as read for synthesis, with the
# DP16KD instances of the store and a behavioural model of the block RAM.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${NETLIST_RTL:-$root/rtl}
out=${OUT:-$root/build/cursor/netlist}
mkdir -p "$out/rtl/core"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $rtl/c2r_pkg.sv $rtl/core/cursor_engine.sv --top cursor_engine; proc; opt_clean; write_verilog -noattr -selected $out/engine.v"
if [ "$(grep -c 'DP16KD #(' "$out/engine.v")" -ne 16 ]; then
  echo "FAIL: the netlist does not hold 16 DP16KD instances"
  exit 1
fi

cp "$rtl/c2r_pkg.sv" "$out/rtl/c2r_pkg.sv"
cat "$out/engine.v" "$root/flow/ooc/cursor_dp16kd.sv" > "$out/rtl/core/cursor_engine.sv"
UNIT_RTL="$out/rtl" UNIT_OUT="$out/unit" bash "$root/tests/unit/cursor/run.sh"
