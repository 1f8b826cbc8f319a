#!/bin/sh
# out-of-context timing of the batch path front end at 125 MHz
set -eu
cd "$(dirname "$0")/../.."
out=${FRONT_OUT:-build/front2/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/c2r_pkg.sv rtl/core/front_pkg.sv rtl/core/front_ram.sv rtl/core/meta_lane.sv
  rtl/core/scatter_lane.sv rtl/core/front_groups.sv rtl/core/front_chunker.sv
  rtl/core/batch_parser.sv rtl/core/front_path.sv"

# synthesis
yosys -q -l "$out/synth.log" -p "read_slang $(echo $sources) --top front_path; synth_ecp5 -nowidelut -top front_path -json $out/front_path.json; tee -o $out/stat.txt stat"

# place and route, the seeds side by side
seeds=${FRONT_SEEDS:-1}
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  ( status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
      --seed "$seed" --freq 125 --json "$out/front_path.json" \
      --report "$out/seed$seed/report.json" --detailed-timing-report --sdf "$out/seed$seed/routed.sdf" --log "$out/seed$seed/pnr.log" --quiet || status=$?
    echo "$status" > "$out/seed$seed/status" ) &
done
wait

result=0
for seed in $seeds; do
  echo "seed $seed"
  python3 flow/ooc/check_front.py "$out/stat.txt" "$out/seed$seed/pnr.log" "$(cat "$out/seed$seed/status" 2>/dev/null || echo missing)" || result=1
done
exit $result
