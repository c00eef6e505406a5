CTRL_BUILD := $(BUILD)/ctrl
CTRL_RTL   := $(sort $(wildcard rtl/ctrl/*.v)) rtl/common/sync_bit.v rtl/common/sync_pulse.v \
              rtl/common/sync_word.v rtl/common/reset_sync.v rtl/common/async_fifo.v
CTRL_TB    := tb/ctrl/tb_ctrl.v tb/ctrl/tb_raster.v
CTRL_TB_VH := $(wildcard tb/ctrl/*.vh)
CTRL_LINT  := -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET

UNIT_TESTS   += unit-ctrl
LINT_TARGETS += lint-ctrl

.PHONY: unit-ctrl lint-ctrl synth-ctrl pnr-ctrl

lint-ctrl:
	$(VERILATOR) --lint-only $(CTRL_LINT) --top-module supervisor $(CTRL_RTL)
	$(VERILATOR) --lint-only $(CTRL_LINT) --top-module telltale_unit $(CTRL_RTL)

$(CTRL_BUILD)/sim/Vtb_ctrl: $(CTRL_RTL) $(CTRL_TB) $(CTRL_TB_VH)
	@mkdir -p $(CTRL_BUILD)
	$(VERILATOR) --binary --timing -j 2 --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style -Itb/ctrl \
		-CFLAGS -O2 --MAKEFLAGS OPT_FAST=-O2 --Mdir $(CTRL_BUILD)/sim \
		--top-module tb_ctrl $(CTRL_TB) $(CTRL_RTL) >$(CTRL_BUILD)/verilate.log 2>&1 \
		|| { tail -30 $(CTRL_BUILD)/verilate.log; exit 1; }

# the closing line is the verdict, so a crash or a missing line fails
unit-ctrl: $(CTRL_BUILD)/sim/Vtb_ctrl
	timeout 600 $(CTRL_BUILD)/sim/Vtb_ctrl >$(CTRL_BUILD)/unit.log 2>&1; status=$$?; \
	grep -v '^- ' $(CTRL_BUILD)/unit.log | tail -40; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CTRL_BUILD)/unit.log | tail -1); \
	test $$status -eq 0 && test -n "$$line" && echo "$$line" | grep -q ' 0 failed$$'

# the root is named, so reset_copy and its FD1S3BX primitive are not elaborated
PULSE_CROSS_BUILD := $(CTRL_BUILD)/pulse_cross

.PHONY: unit-pulse-cross
unit-pulse-cross:
	@mkdir -p $(PULSE_CROSS_BUILD)
	$(IVERILOG) -g2005 -s tb_pulse_cross -o $(PULSE_CROSS_BUILD)/tb_pulse_cross tb/ctrl/tb_pulse_cross.v \
		$(wildcard rtl/common/*.v) rtl/ctrl/pulse_cross.v
	timeout 120 vvp -n $(PULSE_CROSS_BUILD)/tb_pulse_cross >$(PULSE_CROSS_BUILD)/tb_pulse_cross.log; status=$$?; \
	grep -v '^pass ' $(PULSE_CROSS_BUILD)/tb_pulse_cross.log; test $$status -eq 0
	grep -q "^[0-9]* passed, 0 failed" $(PULSE_CROSS_BUILD)/tb_pulse_cross.log
UNIT_TESTS += unit-pulse-cross

synth-ctrl:
	@mkdir -p $(CTRL_BUILD)
	for top in supervisor telltale_unit; do \
		$(YOSYS) -q -l $(CTRL_BUILD)/synth_$$top.log \
			-p "read_verilog $(CTRL_RTL); synth_ecp5 -top $$top; stat" >/dev/null || exit 1; \
	done

# out-of-context place and route of each unit, run outside CI
CTRL_PNR := $(CTRL_BUILD)/pnr

pnr-ctrl:
	@mkdir -p $(CTRL_PNR)
	printf 'ctx.addClock("clk_out_cl", 46.8)\nctx.addClock("clk_out_hud", 42.0)\nctx.addClock("clk_ctrl", 25.0)\n' \
		>$(CTRL_PNR)/telltale_unit.py
	printf 'ctx.addClock("clk_ctrl", 25.0)\nctx.addClock("clk_rx_cl", 46.8)\nctx.addClock("clk_rx_hud", 42.0)\n' \
		>$(CTRL_PNR)/supervisor.py
	printf 'ctx.addClock("clk_out_cl", 46.8)\nctx.addClock("clk_out_hud", 42.0)\nctx.addClock("clk_sram", 131.0)\n' \
		>>$(CTRL_PNR)/supervisor.py
	for top in supervisor telltale_unit; do \
		$(YOSYS) -q -l $(CTRL_PNR)/synth_$$top.log \
			-p "read_verilog $(CTRL_RTL); synth_ecp5 -top $$top -json $(CTRL_PNR)/$$top.json" || exit 1; \
		$(NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --seed 1 --threads 1 \
			--json $(CTRL_PNR)/$$top.json --pre-pack $(CTRL_PNR)/$$top.py \
			>$(CTRL_PNR)/pnr_$$top.log 2>&1 || exit 1; \
		grep 'Max frequency' $(CTRL_PNR)/pnr_$$top.log | tail -6 | grep -q . || exit 1; \
		grep 'Max frequency' $(CTRL_PNR)/pnr_$$top.log | tail -6; \
		! grep -q 'FAIL at' $(CTRL_PNR)/pnr_$$top.log || exit 1; \
	done

# telltale unit netlist against its rtl, cycle by cycle in icarus, run outside CI
CTRL_NET      := $(BUILD)/net
CTRL_NET_ECP5  = $(shell $(YOSYS)-config --datdir)/ecp5

RELEASE_TARGETS += netlist-ctrl

.PHONY: netlist-ctrl

$(CTRL_NET)/telltale_unit_netlist.v: $(CTRL_RTL) tb/release/netlist.tcl
	mkdir -p $(CTRL_NET)
	NETLIST_BUILD=$(CTRL_NET) NETLIST_TOP=telltale_unit NETLIST_OUT=$@ NETLIST_RTL="$(CTRL_RTL)" \
	    NETLIST_INCDIRS="rtl/common rtl/ctrl" $(YOSYS) -q -l $(CTRL_NET)/synth.log -c tb/release/netlist.tcl > /dev/null

$(CTRL_NET)/bench.vvp: $(CTRL_NET)/telltale_unit_netlist.v tb/ctrl/tb_netlist.v tb/ctrl/tb_raster.v $(CTRL_RTL)
	test -f $(CTRL_NET_ECP5)/cells_sim.v
	$(IVERILOG) -g2005 -Wno-timescale -DNO_INCLUDES -I$(CTRL_NET_ECP5) -s tb_netlist -o $@ \
	    tb/ctrl/tb_netlist.v tb/ctrl/tb_raster.v $(CTRL_RTL) $< $(CTRL_NET_ECP5)/cells_sim.v \
	    > $(CTRL_NET)/compile.log 2>&1 || { grep -v 'sensitive to all' $(CTRL_NET)/compile.log | tail -20; rm -f $@; exit 1; }

# the bench took 64 minutes of one core on a loaded machine, and timed out at
# 7,200 s in a whole release, where it had about 60% of a core
netlist-ctrl: $(CTRL_NET)/bench.vvp
	timeout 14400 vvp -n $< > $(CTRL_NET)/run.log 2>&1; echo "exit code $$?" >> $(CTRL_NET)/run.log
	tail -14 $(CTRL_NET)/run.log
	grep -q '^exit code 0$$' $(CTRL_NET)/run.log && grep -q '^NETLIST PASS$$' $(CTRL_NET)/run.log

# equivalence with the compositor before be935b7, run outside CI. the old file
# is read from the history, so a clone without it fails here
FORMAL_COMP     := $(BUILD)/formal/compositor
COMPOSITOR_NEXT ?= rtl/ctrl/telltale_compositor.v

RELEASE_TARGETS += formal-compositor

.PHONY: formal-compositor

formal-compositor:
	mkdir -p $(FORMAL_COMP)
	git show be935b7^:rtl/ctrl/telltale_compositor.v > $(FORMAL_COMP)/previous_source.v
	sed 's/^module telltale_compositor #(/module telltale_compositor_prev #(/' \
	    $(FORMAL_COMP)/previous_source.v > $(FORMAL_COMP)/telltale_compositor_prev.v
	grep -q '^module telltale_compositor_prev #(' $(FORMAL_COMP)/telltale_compositor_prev.v

	sed 's/reg \[35:0\] mem \[0:511\];/reg [35:0] mem [0:7];/' rtl/ctrl/overlay_buffer.v > $(FORMAL_COMP)/overlay_buffer_words8.v
	grep -q 'mem \[0:7\];' $(FORMAL_COMP)/overlay_buffer_words8.v

	sed 's/= hit_we\[l\] ? hit_data\[9\*l +: 9\] : lb_q/= lb_q/' $(COMPOSITOR_NEXT) > $(FORMAL_COMP)/telltale_compositor_nomerge.v
	grep -q 'merged\[9\*l +: 9\] = lb_q\[b\]\[9\*l +: 9\];' $(FORMAL_COMP)/telltale_compositor_nomerge.v

	rm -f $(FORMAL_COMP)/run_*/status
	COMPOSITOR_BUILD=$(abspath $(FORMAL_COMP)) COMPOSITOR_NEXT=$(abspath $(COMPOSITOR_NEXT)) \
	    timeout 1800 sby -f -j 3 --prefix $(FORMAL_COMP)/run formal/compositor/compositor.sby prove prove_ppc1 nomerge \
	    > $(FORMAL_COMP)/sby.log 2>&1; echo "sby exit code $$?" >> $(FORMAL_COMP)/sby.log
	grep -a 'summary\|DONE\|exit code' $(FORMAL_COMP)/sby.log

	grep -q '^PASS' $(FORMAL_COMP)/run_prove/status
	grep -q '^PASS' $(FORMAL_COMP)/run_prove_ppc1/status
	grep -q '^FAIL' $(FORMAL_COMP)/run_nomerge/status
	grep -aq 'failed assertion compositor_miter\.out_' $(FORMAL_COMP)/run_nomerge/logfile.txt
