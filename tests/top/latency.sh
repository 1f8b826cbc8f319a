#!/usr/bin/env bash
# usage: tests/top/latency.sh [case ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/latency
mkdir -p "$out"

if [ $# -gt 0 ]; then
  list=("$@")
else
  mapfile -t list < <(grep -v '^\s*#' "$root/tests/top/latency_cases.txt" | grep -v '^\s*$')
fi

# the probe is bound into the top-level testbench, which run_cases.sh builds in build/toptb
TOPTB_EXTRA=$root/tests/top/latency_probe.sv JOBS=${JOBS:-4} "$root/tests/top/run_cases.sh" "${list[@]}" | tee "$out/cases.txt"
cases_status=${PIPESTATUS[0]}

rm -f "$out"/*.log
cp "$root"/build/toptb/logs/*.log "$out"/
python3 "$root/tests/top/latency_parts.py" "$out"/*.log | tee "$out/parts.txt"
parts_status=${PIPESTATUS[0]}

[ "$cases_status" -eq 0 ] && [ "$parts_status" -eq 0 ]
