`verilator_config
lint_off -file "*cells_bb.v"
lint_off -rule MODDUP -file "*cells_bb.v"
lint_off -file "build/flow/stubs/*"
lint_off -file "build/flow/lint-stubs/*"
lint_off -file "sim/ecp5/*"

// unused pll outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "rtl/top/clock_reset.v"
