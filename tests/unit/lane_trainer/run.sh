#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/unit}/lane_trainer
mkdir -p "$out"

verilator --binary -j 0 -MAKEFLAGS "OPT_FAST=-O1" -Wall -Wno-fatal -I"$root/tests/unit" "$root/tests/unit/lint.vlt" -Mdir "$out/obj" -o tb --top-module tb_lane_trainer \
  "$rtl/link/lane_trainer.sv" "$root/tests/unit/lane_trainer/tb_lane_trainer.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 120 "$out/obj/tb" +verilator+quiet > "$out/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '%Fatal: .*unit testbench failed' -e 'Verilog \$stop' -e '^Aborting' "$out/run.log" || true
[ "${status:-0}" -eq 0 ] && grep -Eq '^[0-9]*[1-9][0-9]* passed, 0 failed$' "$out/run.log"
