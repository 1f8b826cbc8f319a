#!/bin/sh
# out-of-context timing of the crossbar with all 16 staging banks at 125 MHz
set -eu
cd "$(dirname "$0")/../.."
out=${STAGING_OUT:-build/staging/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/crossbar.sv rtl/core/staging_bank.sv rtl/core/staging_memory.sv --top staging_memory; synth_ecp5 -nowidelut -top staging_memory -json $out/staging_memory.json; tee -o $out/stat.txt stat"

seed=${STAGING_SEED:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --seed "$seed" --freq 125 --json "$out/staging_memory.json" \
  --pre-pack flow/floorplan/staging_banks.py \
  --report "$out/report.json" --log "$out/pnr.log" --quiet

python3 flow/ooc/check_staging.py "$out/synth.log" "$out/pnr.log"
