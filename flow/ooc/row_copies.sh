#!/bin/sh
# one flip-flop copy per RAM row of the sweep command
set -eu
cd "$(dirname "$0")/../.."
out=${ROW_COPIES_OUT:-build/staging/copies}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/staging_synth.log" -p "read_slang -D SYNTHESIS rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/crossbar.sv rtl/core/staging_bank.sv rtl/core/staging_memory.sv --top staging_memory; synth_ecp5 -nowidelut -top staging_memory; write_json $out/staging_memory.json"

python3 flow/ooc/check_row_copies.py "$out/staging_memory.json" sweep_copy start_copy:1 half_copy:1 top_copy:9
