#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=${SYNTH_OUT:-build/synth}
mkdir -p "$out"

# packages first, then every unit; EXTRA_SOURCES lets a planted-bug copy add files
units=$(ls rtl/lib/*.sv rtl/link/*.sv rtl/core/*.sv rtl/regs/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')
sources="flow/primitives.sv rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/front_pkg.sv $units ${EXTRA_SOURCES:-}"

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $sources --top c2r_top;
  synth_ecp5 -nowidelut -top c2r_top -json $out/c2r_top.json;
  tee -o $out/utilization.txt stat"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C" "$out/utilization.txt"
python3 flow/unit_sizes.py "$out/c2r_top.json" | tee "$out/units.txt"
