`verilator_config
lint_off -file "*cells_bb.v"
lint_off -rule MODDUP -file "*cells_bb.v"
lint_off -file "build/flow/stubs/*"
lint_off -file "build/flow/lint-stubs/*"
lint_off -file "sim/ecp5/*"

// unused pll outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "rtl/top/clock_reset.v"

// width and unused-signal warnings are left to each unit's own lint target;
// the top lint keeps every structural rule (drivers, latches, loops, cases)
lint_off -rule WIDTHEXPAND
lint_off -rule WIDTHTRUNC
lint_off -rule UNUSEDSIGNAL
lint_off -rule PINCONNECTEMPTY -file "rtl/*"
lint_off -rule VARHIDDEN -file "rtl/codec/codec_params.vh"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
