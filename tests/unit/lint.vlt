`verilator_config

// a testbench compiles only part of the package and of the units it drives
lint_off -rule UNUSEDPARAM -file "*rtl/c2r_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/staging_bank.sv" -match "*position*"
lint_off -rule SYMRSVDWORD -file "*rtl/c2r_pkg.sv" -match "*abort*"
