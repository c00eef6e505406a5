TB_DIR      := $(BUILD)/tb
TB_SCEN     := tests/cases/scenarios
TB_MODEL    := model/codec.cpp model/limp.cpp model/bridge.cpp model/image.cpp model/bringup.cpp
TB_SOURCES  := $(wildcard tb/top/*.h tb/top/*.cpp tb/top/*.sv) $(TB_MODEL) $(TB_MODEL:.cpp=.h) $(RTL_HEADERS)
TB_INCDIRS  := $(addprefix +incdir+,$(RTL_DIRS))

# scenarios of the ci run, and the rest for a release
TB_CI_SCENARIOS   := $(TB_SCEN)/live_pass.txt $(TB_SCEN)/live_short_line.txt $(TB_SCEN)/crc_hold_return.txt \
                     $(TB_SCEN)/clock_loss_mid.txt \
                     $(TB_SCEN)/crc_hold_return_late.txt $(TB_SCEN)/clock_loss_mid_late.txt \
                     $(TB_SCEN)/rx_lane_faults.txt $(TB_SCEN)/limp_ci.txt \
                     $(TB_SCEN)/bringup_pattern_ci.txt $(TB_SCEN)/bringup_signature_ci.txt $(TB_SCEN)/bringup_test_ci.txt \
                     $(TB_SCEN)/fault_catch_latch_code.txt $(TB_SCEN)/fault_catch_crc_counters.txt
TB_FULL_SCENARIOS := $(TB_CI_SCENARIOS) $(TB_SCEN)/clock_loss_phases.txt $(TB_SCEN)/counters_repeat.txt \
                     $(TB_SCEN)/frame_faults.txt $(TB_SCEN)/video_stop.txt $(TB_SCEN)/sram_corrupt.txt \
                     $(TB_SCEN)/store_reset.txt $(TB_SCEN)/telltale_random.txt $(TB_SCEN)/tolerance.txt \
                     $(TB_SCEN)/steady_commit.txt $(TB_SCEN)/domain_resets.txt $(TB_SCEN)/golden_reboot.txt \
                     $(TB_SCEN)/rx_skew_budget.txt $(TB_SCEN)/rx_skew_beyond.txt $(TB_SCEN)/rx_clock_loss_sweep.txt \
                     $(TB_SCEN)/rx_lane_drift.txt $(TB_SCEN)/rx_judge_edge.txt \
                     $(TB_SCEN)/limp_powerup.txt $(TB_SCEN)/limp_faults.txt $(TB_SCEN)/limp_reload.txt \
                     $(TB_SCEN)/limp_causes.txt $(TB_SCEN)/limp_sram_black.txt $(TB_SCEN)/limp_resets.txt \
                     $(TB_SCEN)/limp_live_load.txt $(TB_SCEN)/sram_phase.txt $(TB_SCEN)/limp_preload_ci.txt \
                     $(TB_SCEN)/bringup_patterns.txt $(TB_SCEN)/bringup_signatures.txt $(TB_SCEN)/bringup_test_banks.txt \
                     $(TB_SCEN)/bringup_test_faults.txt $(TB_SCEN)/bringup_test_entry.txt \
                     $(TB_SCEN)/bringup_test_resets.txt $(TB_SCEN)/bringup_test_live.txt \
                     $(TB_SCEN)/bringup_sweep_a_addr.txt $(TB_SCEN)/bringup_sweep_a_data.txt $(TB_SCEN)/bringup_sweep_b_addr.txt \
                     $(TB_SCEN)/bringup_sweep_b_data.txt $(TB_SCEN)/bringup_sweep_controls.txt
TB_TIMEOUT  ?= 900

# inputs of the reset synchronizers, forced for single domain resets
TB_RESET_PATHS := \
    +define+RST_PATH_CTRL=dut.u_clock_reset.u_rst_ctrl.rst_in \
    +define+RST_PATH_CODEC=dut.u_clock_reset.u_rst_codec.rst_in \
    +define+RST_PATH_SRAM=dut.u_clock_reset.sram_rst_in \
    +define+RST_PATH_OUT_CL=dut.u_clock_reset.u_rst_out_cl.rst_in \
    +define+RST_PATH_OUT_HUD=dut.u_clock_reset.u_rst_out_hud.rst_in \
    +define+RST_PATH_RX_CL=dut.u_rx_cl.u_rst_rx.rst_in \
    +define+RST_PATH_RX_HUD=dut.u_rx_hud.u_rst_rx.rst_in

TB_VERILATOR_FLAGS := --cc --exe --build -j 2 --timing --pins-inout-enables --top-module tb_top \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique \
    -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb/top -I$(CURDIR)" $(TB_INCDIRS) $(TB_RESET_PATHS)

.PHONY: tb tb-full tb-full-raster tb-wide tb-selftest tb-build faults faults-ci

$(TB_DIR)/self/tb_selftest: $(TB_SOURCES)
	mkdir -p $(dir $@)
	$(CXX) -O2 -std=c++17 -Wall -o $@ tb/top/selftest.cpp $(TB_MODEL)

tb-selftest: $(TB_DIR)/self/tb_selftest
	$(TB_DIR)/self/tb_selftest

# the verilator build of bridge_top at each raster size
$(TB_DIR)/ci/tb_bridge: $(RTL_FILES) $(SIM_PRIMS) $(TB_SOURCES)
	rm -rf $(TB_DIR)/ci/obj
	mkdir -p $(TB_DIR)/ci
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -GCI_RASTER=1 -CFLAGS -DTB_CI_RASTER=1 \
	    --Mdir $(TB_DIR)/ci/obj -o ../tb_bridge \
	    tb/top/tb_top.sv $(RTL_FILES) $(SIM_PRIMS) $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) \
	    > $(TB_DIR)/ci/build.log 2>&1 || { tail -30 $(TB_DIR)/ci/build.log; exit 1; }

$(TB_DIR)/full/tb_bridge: $(RTL_FILES) $(SIM_PRIMS) $(TB_SOURCES)
	rm -rf $(TB_DIR)/full/obj
	mkdir -p $(TB_DIR)/full
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -GCI_RASTER=0 -CFLAGS -DTB_CI_RASTER=0 \
	    --Mdir $(TB_DIR)/full/obj -o ../tb_bridge \
	    tb/top/tb_top.sv $(RTL_FILES) $(SIM_PRIMS) $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) \
	    > $(TB_DIR)/full/build.log 2>&1 || { tail -30 $(TB_DIR)/full/build.log; exit 1; }

# full-width lines on 43-line frames (CI_RASTER = 2)
$(TB_DIR)/wide/tb_bridge: $(RTL_FILES) $(SIM_PRIMS) $(TB_SOURCES)
	rm -rf $(TB_DIR)/wide/obj
	mkdir -p $(TB_DIR)/wide
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -GCI_RASTER=2 -CFLAGS -DTB_CI_RASTER=2 \
	    --Mdir $(TB_DIR)/wide/obj -o ../tb_bridge \
	    tb/top/tb_top.sv $(RTL_FILES) $(SIM_PRIMS) $(CURDIR)/tb/top/tb_main.cpp $(addprefix $(CURDIR)/,$(TB_MODEL)) \
	    > $(TB_DIR)/wide/build.log 2>&1 || { tail -30 $(TB_DIR)/wide/build.log; exit 1; }

tb-build: $(TB_DIR)/ci/tb_bridge

tb: tb-selftest $(TB_DIR)/ci/tb_bridge
	python3 tb/top/run_scenarios.py $(TB_DIR)/ci/tb_bridge $(TB_CI_SCENARIOS) \
	    --jobs 3 --timeout $(TB_TIMEOUT) --logs $(TB_DIR)/ci/logs --known tests/known_misses.txt

tb-full: tb-selftest $(TB_DIR)/ci/tb_bridge
	python3 tb/top/run_scenarios.py $(TB_DIR)/ci/tb_bridge $(TB_FULL_SCENARIOS) \
	    --jobs 3 --timeout 3600 --logs $(TB_DIR)/full-ci/logs

# 32 telltales on one full-width line of each panel, in live and in hold
TB_WIDE := $(TB_SCEN)/telltale_row.txt

tb-wide: tb-selftest $(TB_DIR)/wide/tb_bridge
	python3 tb/top/run_scenarios.py $(TB_DIR)/wide/tb_bridge $(TB_WIDE) \
	    --jobs 1 --timeout 7200 --logs $(TB_DIR)/wide/logs

# full rasters: start-up, crc fault with return, clock loss and the preloaded
# limp-home frame, each on its own core from the start. full_raster_crc
# simulates 300 ms at 14 to 20 us a second (full_raster of release 1.0: 150 ms
# in 9,073 s), four to six hours, so its limit is seven. full_raster_limp
# (220 ms, about 12 us a second once the input runs) needs three to four hours
# and waited 2.6 hours for a free job when the list ran on three
TB_FULL_RASTER := $(TB_SCEN)/full_raster.txt $(TB_SCEN)/full_raster_crc.txt $(TB_SCEN)/full_raster_clock.txt \
                  $(TB_SCEN)/full_raster_limp.txt

tb-full-raster: tb-selftest $(TB_DIR)/full/tb_bridge
	python3 tb/top/run_scenarios.py $(TB_DIR)/full/tb_bridge $(TB_FULL_RASTER) \
	    --jobs 4 --timeout 25200 --logs $(TB_DIR)/full/logs

# planted faults, each in its own copy of the tree
faults:
	python3 scripts/plant_faults.py --apply --table tests/faults.tsv --work $(TB_DIR)/faults --timeout 3600
RELEASE_TARGETS += faults

# the ci share: one constraint and two rtl faults, each against its first check
FAULTS_CI_ROWS := 3,4,5
faults-ci:
	python3 scripts/plant_faults.py --apply --first-check --only $(FAULTS_CI_ROWS) \
	    --table tests/faults.tsv --work $(TB_DIR)/faults-ci --timeout 900
UNIT_TESTS += faults-ci

RELEASE_TARGETS += tb-full tb-wide tb-full-raster
