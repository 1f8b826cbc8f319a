#!/bin/sh
# out-of-context synthesis and place and route of the link units
set -e
cd "$(dirname "$0")/../.."
OUT=build/link/ooc
mkdir -p $OUT
export TMPDIR=/tmp

yosys -l $OUT/synth.log -q -p "read_slang rtl/c2r_pkg.sv rtl/lib/sync_bit.sv rtl/lib/flush_handshake.sv \
  rtl/link/crc32_word.sv rtl/link/crc8_header.sv rtl/link/lane_trainer.sv rtl/link/link_rx.sv \
  rtl/link/ingress_fifo.sv rtl/link/egress_fifo.sv rtl/link/link_tx.sv flow/ooc/link_ooc.sv --top link_ooc; \
  synth_ecp5 -top link_ooc -json $OUT/link.json; tee -o $OUT/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
  --json $OUT/link.json --pre-pack flow/ooc/link_clocks.py \
  --report $OUT/report.json --log $OUT/pnr.log

python3 flow/ooc/check_link.py $OUT/stat.txt $OUT/pnr.log
