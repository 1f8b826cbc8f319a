#!/usr/bin/env bash
# builds the top-level testbench around the synthesized netlist in build/gate
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/gate
cells=${YOSYS_ECP5:-$(yosys-config --datdir)/ecp5}
jobs=${JOBS:-4}
export TMPDIR=/tmp
mkdir -p "$out"

[ -s "$root/build/synth/c2r_top.json" ] || { echo "FAIL: build/synth/c2r_top.json missing, run make synth"; exit 1; }
yosys -q -p "read_json $root/build/synth/c2r_top.json; hierarchy -top c2r_top; write_verilog -noattr $out/c2r_top.v" \
  > "$out/netlist.log" 2>&1 || { echo "FAIL: netlist export, see $out/netlist.log"; exit 1; }

# Yosys's cell models are read from its two include files, because cells_sim.v
# also declares DP16KD as an empty box, which dp16kd.v models here. All of
# the code is compiled without optimization, since the symbol table of the
# flat netlist alone took about 25 minutes at -Os and one group of the
# evaluation code more than an hour.
started=$(date +%s)
rm -rf "$out/obj"
command -v ccache > /dev/null && export OBJCACHE=ccache
if ! verilator --binary --timing -j "$jobs" -O3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I"$root/tests/top" \
     -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O0" +define+NO_INCLUDES +define+GATE_LEVEL --top-module tb_top -Mdir "$out/obj" -o tb_top \
     "$root/rtl/c2r_pkg.sv" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root"/sim/ecp5/*.v \
     "$root/tests/gate/dp16kd.v" "$root/tests/gate/mult18x18d.v" "$out/c2r_top.v" \
     "$root/tests/top/tb_top.sv" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -5
  echo "FAIL: build, see $out/build.log"
  exit 1
fi
echo "build $(( $(date +%s) - started )) s"
