#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/unit}/secded
mkdir -p "$out"

verilator --binary -j 0 -Wall -Wno-fatal -I"$root/tests/unit" "$root/tests/unit/lint.vlt" -Mdir "$out/obj" -o tb --top-module tb_secded \
  +define+C2R_FAULT_INJECT "$rtl/c2r_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/core/staging_bank.sv" "$rtl/core/crossbar.sv" "$rtl/core/staging_memory.sv" "$root/tests/unit/secded/tb_secded.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 120 "$out/obj/tb" +verilator+quiet > "$out/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '%Fatal: .*unit testbench failed' -e 'Verilog \$stop' -e '^Aborting' "$out/run.log" || true
[ "${status:-0}" -eq 0 ] && grep -Eq '^[0-9]*[1-9][0-9]* passed, 0 failed$' "$out/run.log"
