#!/bin/sh
# flow/pnr.sh pack   pack only, for CI
# flow/pnr.sh SEED   full place and route, timing check and bitstream
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
netlist=build/synth/c2r_top.json
device="--85k --package CABGA554 --speed 8"
[ -f "$netlist" ] || { echo "pnr: $netlist missing, run flow/synth.sh first" >&2; exit 1; }

if [ "${1:-}" = pack ]; then
  out=build/pnr/pack
  mkdir -p "$out"
  nextpnr-ecp5 $device --json "$netlist" --lpf constraints/c2r.lpf --pack-only \
    --log "$out/pack.log" --quiet
  exit 0
fi

seed=${1:?usage: flow/pnr.sh pack | SEED}
out=build/pnr/seed$seed
mkdir -p "$out"

# placement and routing
nextpnr-ecp5 $device --json "$netlist" --lpf constraints/c2r.lpf \
  --placer static --seed "$seed" --pre-place flow/floorplan.py \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placed.svg" --textcfg "$out/c2r_top.config" \
  --log "$out/pnr.log" --quiet

# timing, then the bitstream, which is packed even when timing fails
status=0
python3 flow/check_timing.py "$out/report.json" "$out/pnr.log" > "$out/timing.txt" || status=$?
cat "$out/timing.txt"
ecppack --compress "$out/c2r_top.config" "$out/c2r_top.bit"
exit $status
