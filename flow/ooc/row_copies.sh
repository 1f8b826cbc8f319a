#!/bin/sh
# synthesis of the crossbar alone, checked for one lane data copy per RAM row
set -eu
cd "$(dirname "$0")/../.."
out=${ROW_COPIES_OUT:-build/staging/copies}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/crossbar.sv --top crossbar; synth_ecp5 -nowidelut -top crossbar; write_json $out/crossbar.json"

python3 flow/ooc/check_row_copies.py "$out/crossbar.json"
