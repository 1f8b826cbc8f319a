#!/bin/sh
# place and route of both gearing wrappers on the link balls of the pin table
set -e
cd "$(dirname "$0")/../.."
OUT=build/link/gearing
mkdir -p $OUT
export TMPDIR=/tmp

grep -E '"(ref_clk|rx_|tx_)' constraints/c2r.lpf > $OUT/link.lpf
echo 'FREQUENCY NET "rx_sclk" 150 MHZ;' >> $OUT/link.lpf

yosys -l $OUT/synth.log -q -p "read_slang flow/primitives.sv rtl/lib/sync_bit.sv rtl/link/rx_gearing.sv \
  rtl/link/tx_gearing.sv flow/ooc/link_gearing.sv --top link_gearing; \
  synth_ecp5 -top link_gearing -json $OUT/gearing.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 \
  --json $OUT/gearing.json --lpf $OUT/link.lpf --log $OUT/pnr.log
