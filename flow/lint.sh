#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

units=$(ls rtl/lib/*.sv rtl/link/*.sv rtl/core/*.sv rtl/regs/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')
verilator --lint-only -Wall --top-module c2r_top flow/lint.vlt \
  flow/primitives.sv rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv rtl/core/front_pkg.sv $units
echo "lint: clean"
