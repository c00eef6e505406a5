RELEASE_BUILD := $(BUILD)/release
RELEASE_VFLAGS ?=
YOSYS_ECP5 := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5
VERILATOR_COVERAGE ?= verilator_coverage

RELEASE_TARGETS += xcheck netlist-sim coverage full-rates

# this file is read before mk/rx.mk and mk/tb.mk, so their variables are
# used in recipes and deferred assignments only
RELEASE_TB_DEPS := $(wildcard tb/top/*.h tb/top/*.cpp tb/top/*.sv) $(foreach m,codec limp bridge image bringup,model/$(m).cpp model/$(m).h)
RELEASE_RX_DEPS := $(wildcard rtl/rx/*.v rtl/rx/*.vh tb/rx/*.v) $(wildcard rtl/common/*)

.PHONY: xcheck netlist-sim coverage coverage-report full-rates

# four-state run of the whole design in icarus
XCHECK_DIR := $(RELEASE_BUILD)/xcheck

$(XCHECK_DIR)/xcheck.vvp: tb/release/xcheck_tb.v $(RTL_FILES) $(SIM_PRIMS)
	mkdir -p $(XCHECK_DIR)
	$(IVERILOG) -g2005 -Wno-timescale -s xcheck_tb $(addprefix -I,$(RTL_DIRS)) -o $@ \
	    tb/release/xcheck_tb.v $(RTL_FILES) $(SIM_PRIMS) > $(XCHECK_DIR)/compile.log 2>&1 \
	    || { grep -v 'is sensitive to all' $(XCHECK_DIR)/compile.log | tail -20; rm -f $@; exit 1; }

xcheck: $(XCHECK_DIR)/xcheck.vvp
	timeout 900 vvp -n $< > $(XCHECK_DIR)/run.log 2>&1; echo "exit code $$?" >> $(XCHECK_DIR)/run.log
	grep -v '^XCHECK FAIL .* is X or Z' $(XCHECK_DIR)/run.log | head -40
	grep -q '^exit code 0$$' $(XCHECK_DIR)/run.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log && ! grep -q '^XCHECK FAIL' $(XCHECK_DIR)/run.log

# smoke scenario on the synthesized netlist
NETLIST_DIR := $(RELEASE_BUILD)/netlist
NETLIST_SCENARIO = $(TB_SCEN)/live_pass.txt
# the flattened netlist makes a few hundred megabytes of C++: split it into many
# compile units and build them side by side, or one unit takes hours at -O2
NETLIST_JOBS ?= 8
NETLIST_GROUPS ?= 48
NETLIST_VFLAGS = $(filter-out $(TB_RESET_PATHS),$(TB_VERILATOR_FLAGS)) --build-jobs $(NETLIST_JOBS) --output-groups $(NETLIST_GROUPS) -Wno-MODDUP +define+NO_INCLUDES +define+TB_NO_RX_STATUS +incdir+$(YOSYS_ECP5)

$(NETLIST_DIR)/bridge_netlist.v: $(RTL_FILES) tb/release/netlist.tcl
	mkdir -p $(NETLIST_DIR)
	NETLIST_BUILD=$(NETLIST_DIR) NETLIST_RTL="$(RTL_FILES)" NETLIST_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(NETLIST_DIR)/synth.log -c tb/release/netlist.tcl > /dev/null

$(NETLIST_DIR)/tb_bridge: $(NETLIST_DIR)/bridge_netlist.v tb/release/netlist_top.v tb/release/netlist_io.v $(SIM_PRIMS) $(RELEASE_TB_DEPS)
	test -f $(YOSYS_ECP5)/cells_sim.v
	rm -rf $(NETLIST_DIR)/obj
	$(VERILATOR) $(NETLIST_VFLAGS) $(RELEASE_VFLAGS) -GCI_RASTER=1 -CFLAGS -DTB_CI_RASTER=1 \
	    --Mdir $(NETLIST_DIR)/obj -o ../tb_bridge \
	    tb/top/tb_top.sv tb/release/netlist_top.v $(NETLIST_DIR)/bridge_netlist.v $(SIM_PRIMS) \
	    tb/release/netlist_io.v $(YOSYS_ECP5)/cells_sim.v $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) \
	    > $(NETLIST_DIR)/build.log 2>&1 || { tail -30 $(NETLIST_DIR)/build.log; exit 1; }

netlist-sim: $(NETLIST_DIR)/tb_bridge
	python3 tb/top/run_scenarios.py $< $(NETLIST_SCENARIO) --jobs 1 --timeout 7200 --logs $(NETLIST_DIR)/logs

# line coverage of the top-level scenarios and the verilator unit tests
COVERAGE_DIR := $(RELEASE_BUILD)/coverage
COVERAGE_SCENARIOS ?= $(TB_FULL_SCENARIOS)
COVERAGE_JOBS ?= 2
COVERAGE_OUT_RUNS ?= steady.+fast steady.+slow hold loss_start.+fast loss_middle.+slow loss_end.+fast \
                     loss_blank.+slow stop.+fast phases.+fast phases.+slow reset_rx reset_codec reset_out
COVERAGE_STRUCTURAL := no always block, only instances and continuous assignments, which line coverage does not count
COVERAGE_EXCLUDE := --exclude "rtl/mem/mem_phy.v=$(COVERAGE_STRUCTURAL)" \
                    --exclude "rtl/top/clock_reset.v=$(COVERAGE_STRUCTURAL)" \
                    --exclude "rtl/codec/codec_med.v=$(COVERAGE_STRUCTURAL)" \
                    --exclude "rtl/common/reset_copy.v=$(COVERAGE_STRUCTURAL)" \
                    --exclude "rtl/top/release.vh=one define and no statement, which line coverage does not count"

$(COVERAGE_DIR)/top/tb_bridge: $(RTL_FILES) $(SIM_PRIMS) $(RELEASE_TB_DEPS) tb/release/coverage_hook.sv tb/release/coverage_hook.cpp
	rm -rf $(COVERAGE_DIR)/top/obj
	mkdir -p $(COVERAGE_DIR)/top
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(RELEASE_VFLAGS) --coverage-line -GCI_RASTER=1 -CFLAGS -DTB_CI_RASTER=1 \
	    --Mdir $(COVERAGE_DIR)/top/obj -o ../tb_bridge \
	    tb/top/tb_top.sv tb/release/coverage_hook.sv $(RTL_FILES) $(SIM_PRIMS) \
	    $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) $(CURDIR)/tb/release/coverage_hook.cpp \
	    > $(COVERAGE_DIR)/top/build.log 2>&1 || { tail -30 $(COVERAGE_DIR)/top/build.log; exit 1; }

$(COVERAGE_DIR)/ctrl/Vtb_ctrl: $(CTRL_RTL) $(CTRL_TB) $(CTRL_TB_VH)
	mkdir -p $(COVERAGE_DIR)/ctrl
	$(VERILATOR) --binary --timing -j 2 $(RELEASE_VFLAGS) --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style -Itb/ctrl \
	    --coverage-line -CFLAGS -O2 --MAKEFLAGS OPT_FAST=-O2 --Mdir $(COVERAGE_DIR)/ctrl \
	    --top-module tb_ctrl $(CTRL_TB) $(CTRL_RTL) > $(COVERAGE_DIR)/ctrl/build.log 2>&1 \
	    || { tail -30 $(COVERAGE_DIR)/ctrl/build.log; exit 1; }

$(COVERAGE_DIR)/rx/tb_rx: $(RELEASE_RX_DEPS) $(SIM_PRIMS)
	mkdir -p $(COVERAGE_DIR)/rx
	$(VERILATOR) --binary --timing -O2 -j 2 $(RELEASE_VFLAGS) -Wno-fatal -Wno-lint -Wno-style $(RX_VFLAGS) \
	    --coverage-line -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_rx -Mdir $(COVERAGE_DIR)/rx/obj -o ../tb_rx \
	    $(RX_TB) $(RX_RTL) $(RX_COMMON) $(RX_PRIMS) > $(COVERAGE_DIR)/rx/build.log 2>&1 \
	    || { tail -30 $(COVERAGE_DIR)/rx/build.log; exit 1; }

$(COVERAGE_DIR)/out/tb_%: tb/out/tb_out.sv $(OUT_RTL)
	mkdir -p $(COVERAGE_DIR)/out
	$(VERILATOR) $(OUT_VFLAGS) $(RELEASE_VFLAGS) --coverage-line -GCLUSTER=$(if $(filter cl,$*),1,0) \
	    -Mdir $(COVERAGE_DIR)/out/obj_$* -o ../tb_$* tb/out/tb_out.sv $(OUT_RTL) \
	    > $(COVERAGE_DIR)/out/build_$*.log 2>&1 || { tail -30 $(COVERAGE_DIR)/out/build_$*.log; exit 1; }

COVERAGE_BINARIES := $(COVERAGE_DIR)/top/tb_bridge $(COVERAGE_DIR)/ctrl/Vtb_ctrl $(COVERAGE_DIR)/rx/tb_rx \
                     $(COVERAGE_DIR)/out/tb_cl $(COVERAGE_DIR)/out/tb_hud

# a failing test still counts its lines, but a run that leaves no counts fails
coverage: $(COVERAGE_BINARIES)
	rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	RELEASE_COVERAGE_DIR=$(CURDIR)/$(COVERAGE_DIR)/data python3 tb/top/run_scenarios.py $(COVERAGE_DIR)/top/tb_bridge \
	    $(COVERAGE_SCENARIOS) --jobs $(COVERAGE_JOBS) --timeout 3600 --logs $(COVERAGE_DIR)/logs | tail -40 || true
	test $$(ls $(COVERAGE_DIR)/data | grep -c '^tb_top\..*\.dat$$') -ge $$(cat $(COVERAGE_SCENARIOS) | grep -c '^scenario ') \
	    || { echo "FAIL a scenario left no coverage counts"; exit 1; }
	timeout 600 $(COVERAGE_DIR)/ctrl/Vtb_ctrl +verilator+coverage+file+$(COVERAGE_DIR)/data/ctrl.dat \
	    > $(COVERAGE_DIR)/logs/ctrl.log 2>&1; tail -1 $(COVERAGE_DIR)/logs/ctrl.log
	timeout 2400 $(COVERAGE_DIR)/rx/tb_rx +cluster +verilator+coverage+file+$(COVERAGE_DIR)/data/rx_cluster.dat \
	    > $(COVERAGE_DIR)/logs/rx_cluster.log 2>&1; tail -1 $(COVERAGE_DIR)/logs/rx_cluster.log
	timeout 2400 $(COVERAGE_DIR)/rx/tb_rx +hud +loopback +verilator+coverage+file+$(COVERAGE_DIR)/data/rx_hud.dat \
	    > $(COVERAGE_DIR)/logs/rx_hud.log 2>&1; tail -1 $(COVERAGE_DIR)/logs/rx_hud.log
	for panel in cl hud; do for run in $(COVERAGE_OUT_RUNS); do \
	    args=$$(echo $$run | tr '.' ' '); scenario=$${args%% *}; options=$${args#$$scenario}; \
	    timeout 1500 $(COVERAGE_DIR)/out/tb_$$panel +scenario=$$scenario $$options \
	        +verilator+coverage+file+$(COVERAGE_DIR)/data/out_$${panel}_$$run.dat \
	        > $(COVERAGE_DIR)/logs/out_$${panel}_$$run.log 2>&1; \
	    echo "out $$panel $$run: $$(grep '^RESULT' $(COVERAGE_DIR)/logs/out_$${panel}_$$run.log)"; \
	done; done
	for file in ctrl rx_cluster rx_hud $(foreach p,cl hud,$(foreach r,$(COVERAGE_OUT_RUNS),out_$(p)_$(r))); do \
	    test -s $(COVERAGE_DIR)/data/$$file.dat || { echo "FAIL no coverage counts from $$file"; exit 1; }; done
	$(MAKE) --no-print-directory coverage-report

# merge and judge the counts that are in place
coverage-report:
	$(VERILATOR_COVERAGE) --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	$(VERILATOR_COVERAGE) --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	python3 scripts/coverage_report.py $(COVERAGE_DIR)/merged.info --root rtl --min 90 $(COVERAGE_EXCLUDE) \
	    --markdown $(COVERAGE_DIR)/report.md

# full rasters with the pin rate monitor bound into the top-level testbench
RATES_DIR := $(RELEASE_BUILD)/full
RATES_SCENARIO := tests/cases/release/full_rates.txt

$(RATES_DIR)/tb_bridge: $(RTL_FILES) $(SIM_PRIMS) $(RELEASE_TB_DEPS) tb/release/rate_monitor.sv
	rm -rf $(RATES_DIR)/obj
	mkdir -p $(RATES_DIR)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(RELEASE_VFLAGS) -GCI_RASTER=0 -CFLAGS -DTB_CI_RASTER=0 \
	    --Mdir $(RATES_DIR)/obj -o ../tb_bridge \
	    tb/top/tb_top.sv tb/release/rate_monitor.sv $(RTL_FILES) $(SIM_PRIMS) \
	    $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) \
	    > $(RATES_DIR)/build.log 2>&1 || { tail -30 $(RATES_DIR)/build.log; exit 1; }

# 186.7 ms simulated at 14 to 20 us a second takes 2.6 to 3.7 hours; the limit is five
full-rates: $(RATES_DIR)/tb_bridge
	timeout 18000 $(RATES_DIR)/tb_bridge $(RATES_SCENARIO) > $(RATES_DIR)/run.log 2>&1; \
	    echo $$? > $(RATES_DIR)/run.rc
	python3 tb/release/rates_check.py $(RATES_DIR)/run.log --rc $(RATES_DIR)/run.rc
