#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/unit}/registers
mkdir -p "$out"

# Verilator 5.046 loses a fork's join state when it splits the long main
# process into several functions, so the model is not split.
verilator --binary -j 0 --output-split-cfuncs 0 -MAKEFLAGS "OPT_FAST=-O1" --timescale 1ps/1ps -Wall -Wno-fatal -I"$root/tests/unit" "$root/tests/unit/lint.vlt" -Mdir "$out/obj" -o tb --top-module tb_registers \
  "$rtl/c2r_pkg.sv" "$rtl/lib/sync_bit.sv" "$rtl/lib/cdc_value.sv" "$rtl/regs/register_block.sv" "$root/tests/unit/registers/tb_registers.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 120 "$out/obj/tb" +verilator+quiet > "$out/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '%Fatal: .*unit testbench failed' -e 'Verilog \$stop' -e '^Aborting' "$out/run.log" || true
[ "${status:-0}" -eq 0 ] && grep -Eq '^[0-9]*[1-9][0-9]* passed, 0 failed$' "$out/run.log"
