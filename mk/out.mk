OUT_BUILD := $(BUILD)/out
OUT_RTL   := rtl/out/line_store.v rtl/out/out_panel.v rtl/common/sync_bit.v rtl/common/sync_word.v
OUT_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 -MAKEFLAGS OPT_FAST=-O2 \
              --top-module tb_out -Irtl/common

UNIT_TESTS      += unit-out
LINT_TARGETS    += lint-out
RELEASE_TARGETS += out-full

.PHONY: unit-out lint-out out-full

$(OUT_BUILD)/tb_cl: tb/out/tb_out.sv $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) -GCLUSTER=1 -Mdir $(OUT_BUILD)/obj_cl -o tb_cl tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_cl/tb_cl $@

$(OUT_BUILD)/tb_hud: tb/out/tb_out.sv $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) -GCLUSTER=0 -Mdir $(OUT_BUILD)/obj_hud -o tb_hud tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_hud/tb_hud $@

$(OUT_BUILD)/tb_x.vvp: tb/out/tb_out_x.v $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(IVERILOG) -g2005 -Wall -Wno-timescale -Irtl/common -o $@ tb/out/tb_out_x.v $(OUT_RTL)

unit-out: $(OUT_BUILD)/tb_cl $(OUT_BUILD)/tb_hud $(OUT_BUILD)/tb_x.vvp
	sh tb/out/run.sh $(OUT_BUILD)

# full rasters, outside CI, about 25 minutes
$(OUT_BUILD)/tb_full_cl: tb/out/tb_out.sv $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) -GCLUSTER=1 -GFULL=1 -Mdir $(OUT_BUILD)/obj_full_cl -o tb_full_cl tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_full_cl/tb_full_cl $@

$(OUT_BUILD)/tb_full_hud: tb/out/tb_out.sv $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) -GCLUSTER=0 -GFULL=1 -Mdir $(OUT_BUILD)/obj_full_hud -o tb_full_hud tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_full_hud/tb_full_hud $@

out-full: $(OUT_BUILD)/tb_full_cl $(OUT_BUILD)/tb_full_hud
	sh tb/out/run.sh $(OUT_BUILD) full

lint-out:
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	    --top-module line_store $(OUT_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	    --top-module out_panel $(OUT_RTL)

# out-of-context synthesis of both units at full size, for the resource table
OUT_CL_PARAMS  := -set DUAL 1 -set H_ACTIVE 1920 -set H_TOTAL 2080 -set V_ACTIVE 720 -set V_TOTAL 750
OUT_HUD_PARAMS := -set DUAL 0 -set H_ACTIVE 1280 -set H_TOTAL 1400 -set V_ACTIVE 480 -set V_TOTAL 500

.PHONY: synth-out

synth-out:
	mkdir -p $(OUT_BUILD)
	for unit in line_store out_panel; do \
	    $(YOSYS) -q -l $(OUT_BUILD)/synth_$${unit}_cl.log -p "read_verilog -Irtl/common $(OUT_RTL); \
	        chparam $(OUT_CL_PARAMS) $$unit; synth_ecp5 -top $$unit; tee -o $(OUT_BUILD)/stat_$${unit}_cl.txt stat" || exit 1; \
	    $(YOSYS) -q -l $(OUT_BUILD)/synth_$${unit}_hud.log -p "read_verilog -Irtl/common $(OUT_RTL); \
	        chparam $(OUT_HUD_PARAMS) $$unit; synth_ecp5 -top $$unit; tee -o $(OUT_BUILD)/stat_$${unit}_hud.txt stat" || exit 1; \
	done
	grep -H -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$$' $(OUT_BUILD)/stat_*.txt

# Out-of-context place and route of each unit at full size, an estimate only:
# the ports have no pins here, so --lpf-allow-unconstrained is needed, and the
# clocks are set at the specification's pixel and codec rates.
.PHONY: pnr-out

pnr-out:
	mkdir -p $(OUT_BUILD)/pnr
	printf 'FREQUENCY PORT "clk_rx" 46.8 MHz;\nFREQUENCY PORT "clk_out" 46.8 MHz;\nFREQUENCY PORT "clk_codec" 93.6 MHz;\n' \
	    > $(OUT_BUILD)/pnr/clocks.lpf
	for unit in line_store out_panel; do \
	    for panel in cl hud; do \
	        if [ $$panel = cl ]; then params="$(OUT_CL_PARAMS)"; else params="$(OUT_HUD_PARAMS)"; fi; \
	        $(YOSYS) -q -l $(OUT_BUILD)/pnr/synth_$${unit}_$$panel.log -p "read_verilog -Irtl/common $(OUT_RTL); \
	            chparam $$params $$unit; synth_ecp5 -top $$unit -json $(OUT_BUILD)/pnr/$${unit}_$$panel.json" || exit 1; \
	        $(NEXTPNR) --85k --package CABGA381 --speed 8 --json $(OUT_BUILD)/pnr/$${unit}_$$panel.json \
	            --lpf $(OUT_BUILD)/pnr/clocks.lpf --lpf-allow-unconstrained --out-of-context --seed 1 --threads 2 \
	            -l $(OUT_BUILD)/pnr/pnr_$${unit}_$$panel.log > /dev/null 2>&1 || exit 1; \
	        grep 'Max frequency' $(OUT_BUILD)/pnr/pnr_$${unit}_$$panel.log | tail -n 3 | sed "s/^/$$unit $$panel: /"; \
	    done; \
	done
