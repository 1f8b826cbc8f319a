#!/usr/bin/env bash
# usage: tests/top/run_cases.sh [case ...]
# builds the top-level testbench once and runs the named cases, or every line
# of tests/top/ci_cases.txt; a case is a folder under tests/cases or a path.
# TOPTB_TREE takes rtl/ and sim/ from another tree, TOPTB_EXTRA adds sources
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/toptb
jobs=${JOBS:-$(( $(nproc) > 12 ? 12 : $(nproc) ))}
export TMPDIR=/tmp

if [ $# -gt 0 ]; then
  list=("$@")
else
  mapfile -t list < <(grep -v '^\s*#' "$root/tests/top/ci_cases.txt" | grep -v '^\s*$')
fi
[ ${#list[@]} -gt 0 ] || { echo "no case to run"; echo "0 passed, 1 failed"; exit 1; }

# build
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log
tree=${TOPTB_TREE:-$root}
sources=("$tree/rtl/c2r_pkg.sv" "$tree/rtl/lib/secded_pkg.sv" "$tree/rtl/core/front_pkg.sv")
for file in "$tree"/rtl/lib/*.sv "$tree"/rtl/link/*.sv "$tree"/rtl/core/*.sv "$tree"/rtl/regs/*.sv "$tree"/rtl/top/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$tree"/sim/ecp5/*.v ${TOPTB_EXTRA:-} "$root/tests/top/tb_top.sv")

# a rebuild over old objects rewrites the precompiled header under running
# compiles (cc1plus bus errors), so every build starts clean
rm -rf "$out/obj"
command -v ccache > /dev/null && export OBJCACHE=ccache
if ! verilator --binary --timing -j "$jobs" -O3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_top -Mdir "$out/obj" -o tb_top "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -5
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#list[@]} failed"
  exit 1
fi

# run, several cases at once; every line is a case folder name and its plusargs
run_one() {
  local index=$1; shift
  local name=$1; shift
  local log=$out/logs/$(printf '%02d' "$index")_$(basename "$name").log
  local folder=$root/tests/cases/$name
  [ -d "$folder" ] || folder=$name
  timeout "${CASE_SECONDS:-600}" "$out/obj/tb_top" +case="$folder" +verilator+error+limit+100000 "$@" > "$log" 2>&1
  echo "exit $?" >> "$log"
}
export -f run_one
export root out

started=$(date +%s)
for index in "${!list[@]}"; do echo "$index ${list[$index]}"; done \
  | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _

# verdicts: a case passes only with its RESULT PASS line, a clean exit, no
# miss, no design error and at least one check
passed=0
failed=0
listed=0
misses=$root/tests/top/known_misses.txt
field_of() {
  [ -f "$misses" ] || return 0
  grep -v '^\s*#' "$misses" | awk -F' [|] ' -v label="$1" -v field="$2" '$1 == label { print $field }' | head -1
}
# a listed case is a listed miss only when it shows every miss it counted and
# each is of the figure its row names, with a value no worse than the row's
unlisted_miss() {
  local log=$1 name=$2 figure=$3 ceiling=$4 shown counted line message value
  shown=$(grep -c "^MISS $name: " "$log")
  counted=$(sed -n 's/^checks [0-9]*, misses \([0-9]*\),.*/\1/p' "$log" | tail -1)
  if [ "$shown" -eq 0 ]; then
    echo "no MISS line to match the listed figure"; return
  fi
  if [ "${counted:-0}" != "$shown" ]; then
    echo "$shown of ${counted:-?} misses shown, the rest cannot be matched to the listed figure"; return
  fi
  while IFS= read -r line; do
    message=${line#MISS $name: }
    if ! grep -Eq -- "$figure" <<< "$message"; then
      echo "$line"; return
    fi
    [ "$ceiling" = "-" ] && continue
    value=$(sed -E "s/$figure/\1/" <<< "$message")
    if ! [[ "$value" =~ ^[0-9]+$ ]] || [ "$value" -gt "$ceiling" ]; then
      echo "$line (listed up to $ceiling)"; return
    fi
  done < <(grep "^MISS $name: " "$log")
}
verdict() {
  local label=$1 outcome=$2 detail=$3 reason figure ceiling other
  figure=$(field_of "$label" 2)
  ceiling=$(field_of "$label" 3)
  reason=$(field_of "$label" 4)
  if [ -n "$figure" ] && [ -z "$reason" ]; then
    echo "FAIL $label: its row in tests/top/known_misses.txt lacks a figure or a cause"; failed=$((failed + 1))
  elif [ "$outcome" = pass ] && [ -n "$reason" ]; then
    echo "FAIL $label: passes but is listed as a miss, take it off tests/top/known_misses.txt"; failed=$((failed + 1))
  elif [ "$outcome" = pass ]; then
    echo "pass $label ($detail)"; passed=$((passed + 1))
  elif [ -n "$reason" ] && [ "$listable" = 1 ] && other=$(unlisted_miss "$log" "$name" "$figure" "$ceiling") && [ -z "$other" ]; then
    echo "listed miss $label: $detail [$reason]"; listed=$((listed + 1))
  elif [ -n "$reason" ] && [ "$listable" = 1 ]; then
    echo "FAIL $label: a miss other than its listed figure, or worse: $other"; failed=$((failed + 1))
  else
    echo "FAIL $label: $detail"; failed=$((failed + 1))
  fi
}
for index in "${!list[@]}"; do
  set -- ${list[$index]}
  name=$(basename "$1")
  log=$out/logs/$(printf '%02d' "$index")_$name.log
  label="${list[$index]}"
  listable=0
  if [ ! -f "$log" ]; then
    verdict "$label" fail "no log"; continue
  fi
  result=$(grep -E '^RESULT ' "$log" | tail -1)
  first_miss=$(grep -m1 -E '^MISS |%Error|Assertion failed' "$log")
  # a listed case fails only by its checks; a design error or a hang is never listed
  design_error=$(grep -m1 -E '%Error|Assertion failed' "$log")
  [ -n "$result" ] && [ -z "$design_error" ] && listable=1
  [ -n "$design_error" ] && first_miss=$design_error
  checks=$(sed -n 's/^checks \([0-9]*\),.*/\1/p' "$log" | tail -1)
  code=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log" | tail -1)
  if [ "$code" = "124" ]; then
    verdict "$label" fail "wall-clock time-out"
  elif [ -z "$result" ]; then
    verdict "$label" fail "no result line (exit $code) ${first_miss:-}"
  elif [[ "$result" == "RESULT PASS $name "* ]] && [ -z "$first_miss" ] && [ "$code" = "0" ] && [ "${checks:-0}" -gt 0 ]; then
    verdict "$label" pass "$checks checks, $(grep -m1 '^latency:' "$log" | sed 's/^latency: //')"
  else
    verdict "$label" fail "${first_miss:-$result}"
  fi
done

echo "wall time $(( $(date +%s) - started )) s, logs in $out/logs"
echo "$listed listed misses, each with its reason in tests/top/known_misses.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
