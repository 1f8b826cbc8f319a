#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

benches=(crc secded staging staging_bytes cursor egress link link_rx lane_trainer front credit scatter egress_fifo link_tx registers)

# a listed case must fail, and nothing else may; a listed case that passes fails the run
source "$here/misses.sh"

failed=()
listed=0
for bench in "${benches[@]}"; do
  echo "== $bench"
  if [ ! -x "$here/$bench/run.sh" ]; then
    echo "missing bench $bench"
    failed+=("$bench")
    continue
  fi
  output=$("$here/$bench/run.sh" 2>&1)
  status=$?
  echo "$output"
  expected=$(listed_cases "$bench")
  if [ -z "$expected" ]; then
    [ "$status" -eq 0 ] || failed+=("$bench")
  elif [ "$status" -eq 0 ]; then
    echo "$bench passes but has listed misses, take them off tests/unit/known_misses.txt"
    failed+=("$bench")
  elif fails_only_listed "$bench" "$output"; then
    echo "$bench: listed misses only, each with its cause in tests/unit/known_misses.txt"
    listed=$((listed + $(grep -c . <<< "$expected")))
  else
    echo "$bench fails other than its listed misses"
    failed+=("$bench")
  fi
done

echo "${#benches[@]} benches, $listed listed misses, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
