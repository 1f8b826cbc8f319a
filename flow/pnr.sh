#!/bin/sh
# flow/pnr.sh pack   pack only, for CI
# flow/pnr.sh SEED   pack, full place and route, timing check and bitstream
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
netlist=build/synth/c2r_top.json
device="--85k --package CABGA554 --speed 8"
# the committed seed is set in flow/seeds.sh and the Makefile
mode=${1:-2}
[ -f "$netlist" ] || { echo "pnr: $netlist missing, run flow/synth.sh first" >&2; exit 1; }

if [ "$mode" = pack ]; then
  out=build/pnr/pack
else
  out=${C2R_PNR_OUT:-build/pnr/seed$mode}
fi
mkdir -p "$out"

# packing
nextpnr-ecp5 $device --json "$netlist" --lpf constraints/c2r.lpf --pack-only \
  --log "$out/pack.log" --quiet

# the static placer never converges on a resource above its capacity, so stop here
awk '$1 == "Info:" && $3 ~ /^[0-9]+\/$/ && $5 ~ /%$/ {
       lines++; used = $3 + 0
       if (used > $4 + 0) { print "pnr: " $2 " " used " of " $4; over = 1 }
     }
     END { if (lines == 0) print "pnr: no utilization in the pack log"; exit (over || lines == 0) }' \
  "$out/pack.log"

[ "$mode" = pack ] && exit 0

# placement and routing
# router2 stalls near 3,300 overused wires around the staging banks on this
# placement, where router1 finishes in about 20 minutes
# nextpnr ends with an error when a clock misses, after writing its outputs,
# so the timing check below decides, and a missing output fails the run
# outputs of an earlier run must not stand in for a run that stops early, and
# a router that stalls is stopped after PNR_SECONDS and fails
rm -f "$out/report.json" "$out/c2r_top.config" "$out/cells.csv" "$out/timing.txt" "$out/c2r_top.bit"
routed=0
start=$(date +%s)
C2R_PLACED_CELLS="$out/cells.csv" timeout "${PNR_SECONDS:-5400}" nextpnr-ecp5 $device --json "$netlist" --lpf constraints/c2r.lpf \
  --placer static --router router1 --seed "$mode" --pre-place flow/floorplan.py \
  --pre-route flow/floorplan/placed_cells.py \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/c2r_top.config" \
  --log "$out/pnr.log" --quiet || routed=$?
echo "pnr: nextpnr took $(( $(date +%s) - start )) s"
for file in report.json c2r_top.config cells.csv; do
  [ -s "$out/$file" ] || { echo "pnr: nextpnr ended with $routed and wrote no $file" >&2; exit 1; }
done
grep -q "Routing complete" "$out/pnr.log" || { echo "pnr: routing did not complete" >&2; exit 1; }

python3 flow/placement_map.py "$out/cells.csv" "$out/placement.svg" "seed $mode"

# timing, then the bitstream, which is packed even when timing fails
status=0
python3 flow/check_timing.py --edges "$netlist" "$out/report.json" "$out/pnr.log" > "$out/timing.txt" || status=$?
cat "$out/timing.txt"
ecppack --compress "$out/c2r_top.config" "$out/c2r_top.bit"
exit $status
