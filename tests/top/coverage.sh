#!/usr/bin/env bash
# usage: tests/top/coverage.sh [case ...]
# line coverage of the RTL by the top-level testbench over tests/top/ci_cases.txt,
# or the cases named; everything is written under build/coverage, and the run
# fails below COVERAGE_MINIMUM percent (90)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/coverage
jobs=${JOBS:-4}
export TMPDIR=/tmp

if [ $# -gt 0 ]; then
  list=("$@")
else
  mapfile -t list < <(grep -v '^\s*#' "$root/tests/top/ci_cases.txt" | grep -v '^\s*$')
fi
[ ${#list[@]} -gt 0 ] || { echo "no case to run"; exit 1; }

rm -rf "$out"
mkdir -p "$out/logs" "$out/data"

sources=("$root/rtl/c2r_pkg.sv" "$root/rtl/lib/secded_pkg.sv" "$root/rtl/core/front_pkg.sv")
for file in "$root"/rtl/lib/*.sv "$root"/rtl/link/*.sv "$root"/rtl/core/*.sv "$root"/rtl/regs/*.sv "$root"/rtl/top/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$root"/sim/ecp5/*.v "$root/tests/top/tb_top.sv")

command -v ccache > /dev/null && export OBJCACHE=ccache
if ! verilator --binary --timing --coverage-line -j "$jobs" -O3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I"$root/tests/top" \
     --top-module tb_top -Mdir "$out/obj" -o tb_top "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -5
  echo "build failed, see $out/build.log"
  exit 1
fi

run_one() {
  local index=$1; shift
  local name=$1; shift
  local tag
  tag=$(printf '%02d' "$index")_$(basename "$name")
  local folder=$root/tests/cases/$name
  case "$name" in */*) folder=$name ;; esac
  timeout "${CASE_SECONDS:-1200}" "$out/obj/tb_top" +case="$folder" +verilator+error+limit+100000 \
    +verilator+coverage+file+"$out/data/$tag.dat" "$@" > "$out/logs/$tag.log" 2>&1
  echo "exit $?" >> "$out/logs/$tag.log"
}
export -f run_one
export root out

started=$(date +%s)
for index in "${!list[@]}"; do echo "$index ${list[$index]}"; done \
  | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _
echo "cases ran in $(( $(date +%s) - started )) s"

# a case without its data file is a failure of the measurement, not a gap in it
missing=0
for index in "${!list[@]}"; do
  set -- ${list[$index]}
  tag=$(printf '%02d' "$index")_$(basename "$1")
  if [ ! -s "$out/data/$tag.dat" ]; then
    echo "no coverage data from ${list[$index]} ($(tail -1 "$out/logs/$tag.log"))"
    missing=$((missing + 1))
  fi
  grep -h '^RESULT ' "$out/logs/$tag.log" || echo "no result line from ${list[$index]}"
done

verilator_coverage --write "$out/merged.dat" "$out"/data/*.dat || exit 1
verilator_coverage --write-info "$out/coverage.info" "$out/merged.dat" || exit 1
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 || exit 1
python3 "$root/tests/top/coverage_report.py" --minimum "${COVERAGE_MINIMUM:-90}" \
  "$out/coverage.info" "$root/rtl" > "$out/report.txt" 2>&1
status=$?
cat "$out/report.txt"
[ "$status" -eq 0 ] && [ "$missing" -eq 0 ]
