#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

benches=(crc secded staging cursor egress link link_rx front credit)
failed=()
for bench in "${benches[@]}"; do
  echo "== $bench"
  if [ ! -x "$here/$bench/run.sh" ]; then
    echo "missing bench $bench"
    failed+=("$bench")
  elif ! "$here/$bench/run.sh"; then
    failed+=("$bench")
  fi
done

echo "${#benches[@]} benches, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
