`verilator_config
lint_off -file "*sim/ecp5/*.v"
lint_off -rule ZERODLY -file "*sim/ecp5/*.v"
