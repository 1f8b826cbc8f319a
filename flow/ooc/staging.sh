#!/bin/sh
# out-of-context timing of the crossbar with all 16 staging banks at 125 MHz
set -eu
cd "$(dirname "$0")/../.."
out=${STAGING_OUT:-build/staging/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

# each unit is LUT-mapped on its own and flattened afterwards, because the mapper
# lets every cone of a module grow to the depth of that module's deepest one
yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy -D SYNTHESIS rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/crossbar.sv rtl/core/staging_bank.sv rtl/core/staging_memory.sv --top staging_memory; synth_ecp5 -nowidelut -noflatten -top staging_memory; tee -o $out/units.txt stat; flatten; opt_clean; write_json $out/staging_memory.json; tee -o $out/stat.txt stat"

# the committed seed is 1; further seeds run side by side, one core each
seeds=${STAGING_SEEDS:-1}
pids=""
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --seed "$seed" --freq 125 --json "$out/staging_memory.json" \
    --pre-pack flow/floorplan/staging_banks.py \
    --report "$out/seed$seed/report.json" --log "$out/seed$seed/pnr.log" --quiet &
  pids="$pids $!"
done

# a timing failure ends nextpnr with an error, which the check reports
for pid in $pids; do
  wait "$pid" || true
done

status=0
for seed in $seeds; do
  python3 flow/ooc/check_staging.py "$out/synth.log" "$out/seed$seed/pnr.log" || status=1
done
exit $status
