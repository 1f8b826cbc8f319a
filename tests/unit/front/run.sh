#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/unit}/front
mkdir -p "$out"

"$root/tests/unit/front/prove.sh"

cases=()
# a case folder holds an ingress file; tests/cases/fullrate holds workload lists
for folder in "$root"/tests/cases/*/; do [ -f "$folder/ingress.txt" ] && cases+=("$(basename "$folder")"); done
[ ${#cases[@]} -gt 0 ] || { echo "no case folders"; exit 1; }
python3 "$root/tests/unit/front/expect.py" "$out/cases.txt" "${cases[@]}" long_rows cut reset > "$out/expect.log" 2>&1 || { cat "$out/expect.log"; exit 1; }

verilator --binary -j 0 -MAKEFLAGS "OPT_FAST=-O1" -Wall -Wno-fatal -I"$root/tests/unit" "$root/tests/unit/lint.vlt" -Mdir "$out/obj" -o tb --top-module tb_front \
  "$rtl/c2r_pkg.sv" "$rtl/core/front_pkg.sv" "$rtl/core/front_ram.sv" "$rtl/core/batch_parser.sv" "$rtl/core/meta_lane.sv" \
  "$rtl/core/front_groups.sv" "$rtl/core/front_chunker.sv" "$rtl/core/scatter_lane.sv" "$rtl/core/front_path.sv" \
  "$root/tests/unit/front/tb_front.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 120 "$out/obj/tb" +verilator+quiet +cases="$out/cases.txt" > "$out/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '%Fatal: .*unit testbench failed' -e 'Verilog \$stop' -e '^Aborting' "$out/run.log" || true
[ "${status:-0}" -eq 0 ] && grep -Eq '^[0-9]*[1-9][0-9]* passed, 0 failed$' "$out/run.log"
