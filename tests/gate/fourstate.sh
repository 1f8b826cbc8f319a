#!/usr/bin/env bash
# usage: tests/gate/fourstate.sh [netlist.json]
# short Icarus run of the synthesized netlist with its flip-flops starting at x,
# which fails on any x on a control output once the board reset has ended;
# RUN_US sets its length in microseconds, FOURSTATE_ARGS adds plusargs (+trace)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/synth/c2r_top.json}
out=${FOURSTATE_OUT:-$root/build/fourstate}
cells=${YOSYS_ECP5:-$(yosys-config --datdir)/ecp5}
export TMPDIR=/tmp
mkdir -p "$out"
rm -f "$out"/*.log

[ -s "$netlist" ] || { echo "FAIL: $netlist missing, run make synth"; exit 1; }
for file in common_sim.vh ccu2c_sim.vh; do
  [ -s "$cells/$file" ] || { echo "FAIL: $cells/$file missing"; exit 1; }
done

# netlist and its x start
yosys -q -p "read_json $netlist; hierarchy -top c2r_top; write_verilog $out/c2r_top.v" \
  > "$out/netlist.log" 2>&1 || { echo "FAIL: netlist export, see $out/netlist.log"; exit 1; }
python3 "$root/tests/gate/unknown_start.py" "$out/c2r_top.v" tb_fourstate.dut "$root/rtl" > "$out/unknown_start.v" \
  || { echo "FAIL: no flip-flop list"; exit 1; }

# build
started=$(date +%s)
if ! iverilog -g2012 -DC2R_FOURSTATE -DNO_INCLUDES -s tb_fourstate -s unknown_start -o "$out/tb.vvp" \
     "$root/rtl/c2r_pkg.sv" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root"/sim/ecp5/*.v \
     "$root/tests/gate/dp16kd.v" "$root/tests/gate/mult18x18d.v" "$out/c2r_top.v" "$out/unknown_start.v" \
     "$root/tests/gate/tb_fourstate.sv" > "$out/build.log" 2>&1; then
  grep -iE 'error' "$out/build.log" | head -5
  echo "FAIL: build, see $out/build.log"
  exit 1
fi
echo "build $(( $(date +%s) - started )) s"

# run
started=$(date +%s)
timeout "${RUN_SECONDS:-5400}" vvp -n "$out/tb.vvp" +run_us="${RUN_US:-200}" ${FOURSTATE_ARGS:-} > "$out/run.log" 2>&1
code=$?
seconds=$(( $(date +%s) - started ))
grep -E '^[0-9]+: |^samples |^receiver |^RESULT ' "$out/run.log" | head -40
result=$(grep -E '^RESULT ' "$out/run.log" | tail -1)
samples=$(sed -n 's/^samples \([0-9]*\), unknowns .*/\1/p' "$out/run.log" | tail -1)
if [ "$code" = 124 ]; then
  echo "FAIL: time-out after $seconds s"
  exit 1
fi
if [[ "$result" == "RESULT PASS fourstate "* ]] && [ "$code" = 0 ] && [ "${samples:-0}" -gt 0 ]; then
  echo "pass: no x on a control output, $samples samples, run $seconds s"
  exit 0
fi
echo "FAIL: ${result:-no result line, exit $code} (run $seconds s)"
exit 1
