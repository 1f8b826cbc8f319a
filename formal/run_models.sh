#!/usr/bin/env bash
# usage: formal/run_models.sh [model.m ...]   (default: every formal/*.m)
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/murphi}
limit=${MODEL_TIMEOUT:-300}
export TMPDIR=/tmp

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here"/*.m)
fi
if [ ! -e "${models[0]}" ]; then
  echo "FAIL: no model found" >&2
  exit 1
fi

if ! mkdir -p "$out"; then
  echo "FAIL: cannot create $out" >&2
  exit 1
fi
failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  # a model may ask for its own rumur options on a line "-- rumur: ..."
  options=$(sed -n 's/^-- rumur: //p' "$model" | head -n 1)
  options=${options:---deadlock-detection stuck}

  if ! rumur $options --output "$out/$name.c" "$model" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not generate the checker"
    cat "$out/$name.rumur.log"
    failed=1
    continue
  fi

  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.gcc.log" 2>&1; then
    echo "FAIL: $name: checker does not compile"
    head -n 20 "$out/$name.gcc.log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # the verdict must be stated, and agree with the exit status
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 \
           | sed -E 's/^[[:space:]]*([0-9]+ states, [0-9]+ rules fired).*/\1/')
  if [ $status -eq 124 ]; then
    echo "FAIL: $name: no verdict within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $name: exit status $status"
    grep -A 3 -E 'error trace for|violated' "$log" | head -n 8
    failed=1
  elif [ -z "$states" ]; then
    echo "FAIL: $name: no state count in $log"
    failed=1
  else
    echo "PASS: $name: $states, ${seconds} s wall"
  fi
done

exit $failed
