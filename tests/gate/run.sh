#!/usr/bin/env bash
# usage: tests/gate/run.sh [case ...]
# top-level testbench on the synthesized netlist, over tests/gate/cases.txt
# unless case lines are given; a case is a folder under tests/cases or a path
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/gate
cells=${YOSYS_ECP5:-$(yosys-config --datdir)/ecp5}
export TMPDIR=/tmp

jobs=${JOBS:-4}

if [ $# -gt 0 ]; then
  list=("$@")
else
  mapfile -t list < <(grep -v '^\s*#' "$root/tests/gate/cases.txt" | grep -v '^\s*$')
fi
[ ${#list[@]} -gt 0 ] || { echo "FAIL: no case to run"; exit 1; }
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

# build, redone only when the netlist, the models or the testbench change
for file in common_sim.vh ccu2c_sim.vh; do
  [ -s "$cells/$file" ] || { echo "FAIL: $cells/$file missing"; exit 1; }
done
"$root/scripts/cached" "$out/stamp" "$out/obj/tb_top" "$root/build/synth/c2r_top.json" \
  "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root/sim/ecp5" "$root/rtl/c2r_pkg.sv" "$root/tests/top/tb_top.sv" "$root/tests/top/tb_data.svh" "$root/tests/top/tb_regs.svh" "$root/tests/top/tb_link.svh" \
  "$root/tests/gate/build.sh" "$root/tests/gate/dp16kd.v" "$root/tests/gate/mult18x18d.v" \
  -- "$root/tests/gate/build.sh" || { echo "FAIL: build"; exit 1; }

# run, several cases at once
run_one() {
  local index=$1; shift
  local name=$1; shift
  local log=$out/logs/$(printf '%02d' "$index")_$(basename "$name").log
  local started
  local folder=$root/tests/cases/$name
  case "$name" in */*) folder=$name ;; esac
  started=$(date +%s)
  timeout "${CASE_SECONDS:-3600}" "$out/obj/tb_top" +case="$folder" +verilator+error+limit+100000 "$@" > "$log" 2>&1
  echo "exit $? seconds $(( $(date +%s) - started ))" >> "$log"
}
export -f run_one
export root out

started=$(date +%s)
for index in "${!list[@]}"; do echo "$index ${list[$index]}"; done \
  | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _

# verdicts as in run_cases.sh, with no listed miss: the result line, a clean
# exit, no miss or design error and at least one check
passed=0
failed=0
for index in "${!list[@]}"; do
  set -- ${list[$index]}
  name=$(basename "$1")
  log=$out/logs/$(printf '%02d' "$index")_$name.log
  result=$(grep -E '^RESULT ' "$log" 2>/dev/null | tail -1)
  problem=$(grep -m1 -E '^MISS |%Error|Assertion failed' "$log" 2>/dev/null)
  checks=$(sed -n 's/^checks \([0-9]*\),.*/\1/p' "$log" 2>/dev/null | tail -1)
  code=$(sed -n 's/^exit \([0-9]*\) seconds .*/\1/p' "$log" 2>/dev/null | tail -1)
  seconds=$(sed -n 's/^exit [0-9]* seconds \([0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
  if [ "$code" = 124 ]; then
    echo "FAIL ${list[$index]}: time-out after $seconds s"; failed=$((failed + 1))
  elif [[ "$result" == "RESULT PASS $name "* ]] && [ -z "$problem" ] && [ "$code" = 0 ] && [ "${checks:-0}" -gt 0 ]; then
    echo "pass ${list[$index]} ($checks checks, $(grep -m1 '^latency:' "$log" | sed 's/^latency: //'), $seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL ${list[$index]}: ${problem:-${result:-no result line, exit ${code:-none}}}"; failed=$((failed + 1))
  fi
done

echo "wall time $(( $(date +%s) - started )) s, logs in $out/logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
