RX_BUILD  := $(BUILD)/rx
RX_RTL    := $(sort $(wildcard rtl/rx/*.v))
RX_HDR    := rtl/rx/vesa_map.vh rtl/common/crc.vh
RX_COMMON := rtl/common/sync_bit.v rtl/common/reset_sync.v
RX_PRIMS  := $(addprefix sim/ecp5/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v IDDR71B.v ODDR71B.v DELAYF.v)
RX_TB     := tb/rx/tb_rx.v tb/rx/rx_bench.v
RX_VFLAGS := -Irtl/rx -Irtl/common
# widths against integer parameters, open outputs and the models' timescale are accepted
RX_LINT   := -Wall -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD

UNIT_TESTS   += unit-rx
LINT_TARGETS += lint-rx

.PHONY: unit-rx unit-rx-budget lint-rx synth-rx pins-rx pnr-rx train-rx

$(RX_BUILD)/obj_tb/tb_rx: $(RX_TB) $(RX_RTL) $(RX_HDR) $(RX_COMMON) $(RX_PRIMS)
	mkdir -p $(RX_BUILD)
	$(VERILATOR) --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style $(RX_VFLAGS) \
	    -MAKEFLAGS "OPT_FAST=-O2" \
	    --top-module tb_rx -Mdir $(RX_BUILD)/obj_tb -o tb_rx $(RX_TB) $(RX_RTL) $(RX_COMMON) $(RX_PRIMS)

# ci benches side by side, budget benches in pairs
unit-rx: $(RX_BUILD)/obj_tb/tb_rx
	sh tb/rx/run_unit.sh $< $(RX_BUILD) ci

unit-rx-budget: $(RX_BUILD)/obj_tb/tb_rx
	sh tb/rx/run_unit.sh $< $(RX_BUILD) budget

# link-up at the cluster lane skews of every seed that the top-level scenarios use
$(RX_BUILD)/seed_skews: tb/rx/seed_skews.cpp tb/top/lvds.h tb/top/common.h
	mkdir -p $(RX_BUILD)
	$(CXX) -O2 -std=c++17 -Wall -Itb/top -o $@ tb/rx/seed_skews.cpp

TRAIN_JOBS ?= 2

train-rx: $(RX_BUILD)/obj_tb/tb_rx $(RX_BUILD)/seed_skews
	mkdir -p $(RX_BUILD)/seeds
	sh tb/rx/train_seeds.sh $(RX_BUILD)/obj_tb/tb_rx $(RX_BUILD)/seed_skews $(RX_BUILD)/seeds $(TB_SCEN) $(TRAIN_JOBS)

RELEASE_TARGETS += train-rx unit-rx-budget pins-rx

lint-rx:
	$(VERILATOR) --lint-only $(RX_LINT) $(RX_VFLAGS) tb/rx/lint.vlt --top-module rx_panel -GDUAL=1 \
	    $(RX_RTL) $(RX_COMMON) $(RX_PRIMS)
	$(VERILATOR) --lint-only $(RX_LINT) $(RX_VFLAGS) tb/rx/lint.vlt --top-module rx_panel -GDUAL=0 \
	    -GH_ACTIVE=1280 -GH_TOTAL=1400 -GV_ACTIVE=480 -GV_TOTAL=500 -GFRAME_REF_CYCLES=595238 \
	    $(RX_RTL) $(RX_COMMON) $(RX_PRIMS)
	$(VERILATOR) --lint-only $(RX_LINT) $(RX_VFLAGS) tb/rx/lint.vlt --top-module lvds_tx $(RX_RTL) $(RX_PRIMS)

# resource figures of both panels at full size, against the yosys cell library
synth-rx: $(RX_RTL) $(RX_HDR) $(RX_COMMON)
	mkdir -p $(RX_BUILD)
	$(YOSYS) -q -l $(RX_BUILD)/synth_cluster.log -p "read_verilog $(RX_VFLAGS) $(RX_RTL) $(RX_COMMON); \
	    chparam -set DUAL 1 rx_panel; synth_ecp5 -top rx_panel; stat"
	$(YOSYS) -q -l $(RX_BUILD)/synth_hud.log -p "read_verilog $(RX_VFLAGS) $(RX_RTL) $(RX_COMMON); \
	    chparam -set DUAL 0 -set H_ACTIVE 1280 -set H_TOTAL 1400 -set V_ACTIVE 480 -set V_TOTAL 500 \
	    -set FRAME_REF_CYCLES 595238 rx_panel; synth_ecp5 -top rx_panel; stat"
	grep -A40 "=== rx_panel ===" $(RX_BUILD)/synth_cluster.log | grep -m2 -E "LUT4|TRELLIS_FF"
	grep -A40 "=== rx_panel ===" $(RX_BUILD)/synth_hud.log | grep -m2 -E "LUT4|TRELLIS_FF"

# placement tests of the link clock pins, see the Receiver chapter
pins-rx:
	sh tb/rx/pins/run.sh $(RX_BUILD)/pins

# both receivers at full size through place and route, for timing and resources
pnr-rx: $(RX_RTL) $(RX_HDR) $(RX_COMMON)
	mkdir -p $(RX_BUILD)/pnr
	$(YOSYS) -q -l $(RX_BUILD)/pnr/yosys.log -p "read_verilog $(RX_VFLAGS) tb/rx/pins/pin_panels.v $(RX_RTL) $(RX_COMMON); \
	    synth_ecp5 -top pin_panels -json $(RX_BUILD)/pnr/pin_panels.json"
	$(NEXTPNR) -q --85k --package CABGA381 --speed 8 --threads 1 --seed 1 --json $(RX_BUILD)/pnr/pin_panels.json \
	    --lpf tb/rx/pins/pin_panels.lpf --report $(RX_BUILD)/pnr/report.json --log $(RX_BUILD)/pnr/nextpnr.log \
	    --textcfg $(RX_BUILD)/pnr/pin_panels.config
	grep -q "^.tile MIB_R4C0:PLL0_UL$$" $(RX_BUILD)/pnr/pin_panels.config
	grep -q "^.tile MIB_R95C2:PLL0_LL$$" $(RX_BUILD)/pnr/pin_panels.config
	grep -E "TRELLIS_COMB:|TRELLIS_FF:|IOLOGIC:|EHXPLLL:" $(RX_BUILD)/pnr/nextpnr.log
	grep -E "Max frequency" $(RX_BUILD)/pnr/nextpnr.log | tail -5
