`verilator_config

// shared constants, not every one is used by the shipping image
lint_off -rule UNUSEDPARAM -file "*rtl/c2r_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/c2r_pkg.sv" -match "*abort*"

// power-up values of the crossings' registers without a reset
lint_off -rule PROCASSINIT -file "*rtl/lib/sync_bit.sv"
lint_off -rule PROCASSINIT -file "*rtl/lib/cdc_value.sv"
