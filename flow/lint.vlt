`verilator_config

// shared constants, not every one is used by the shipping image
lint_off -rule UNUSEDPARAM -file "*rtl/c2r_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/c2r_pkg.sv" -match "*abort*"
