#!/usr/bin/env bash
# usage: tests/fullrate/run.sh [workload ...]
# JOBS sets the runs side by side (8 at most on the shared machine)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fullrate
jobs=${JOBS:-8}
export TMPDIR=/tmp
started=$(date +%s)
commit=$(git -C "$root" rev-parse --short HEAD)$(git -C "$root" diff --quiet HEAD -- rtl sim tests model || echo '+')

# cases and model figures
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log "$out/summary.md"
if ! python3 "$root/model/make_fullrate.py" --out "$out" --jobs "$jobs" "$@"; then
  echo "case generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t names < "$out/workloads.txt"
generated=$(date +%s)

# build
sources=("$root/rtl/c2r_pkg.sv" "$root/rtl/lib/secded_pkg.sv" "$root/rtl/core/front_pkg.sv")
for file in "$root"/rtl/lib/*.sv "$root"/rtl/link/*.sv "$root"/rtl/core/*.sv "$root"/rtl/regs/*.sv "$root"/rtl/top/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$root"/sim/ecp5/*.v "$root/tests/top/tb_top.sv" "$root/tests/fullrate/probes.sv")
rm -rf "$out/obj"
command -v ccache > /dev/null && export OBJCACHE=ccache
if ! verilator --binary --timing -j "$jobs" -O3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I"$root/tests/top" \
     --top-module tb_top -Mdir "$out/obj" -o tb_top "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -5
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#names[@]} failed"
  exit 1
fi
built=$(date +%s)

# runs, without host stalls and with the host's whole egress window granted
run_one() {
  local begin=$SECONDS
  timeout "${CASE_SECONDS:-1800}" "$out/obj/tb_top" +case="$out/cases/$1" +stall=0 +verilator+error+limit+100000 \
    > "$out/logs/$1.log" 2>&1
  echo "exit $?" >> "$out/logs/$1.log"
  echo "wall $((SECONDS - begin)) s" >> "$out/logs/$1.log"
}
export -f run_one
export out
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}'
finished=$(date +%s)

# table and verdicts
echo "wall time $((finished - started)) s: cases and model $((generated - started)) s, build $((built - generated)) s, runs $((finished - built)) s"
python3 "$root/tests/fullrate/summary.py" --out "$out" --misses "$root/tests/fullrate/known_misses.txt" \
  --wall "$((finished - started))" --commit "$commit"
