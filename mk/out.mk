OUT_BUILD := $(BUILD)/out
OUT_RTL   := rtl/out/line_store.v rtl/out/out_panel.v rtl/out/out_pattern.v rtl/out/out_signature.v \
             rtl/common/sync_bit.v rtl/common/sync_word.v rtl/common/reset_sync.v
OUT_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 -MAKEFLAGS OPT_FAST=-O2 \
              -Irtl/common -Itb/out
OUT_TB_VH  := tb/out/pattern_model.svh

UNIT_TESTS      += unit-out
LINT_TARGETS    += lint-out
RELEASE_TARGETS += out-full

.PHONY: unit-out lint-out out-full

$(OUT_BUILD)/tb_cl: tb/out/tb_out.sv $(OUT_TB_VH) $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) --top-module tb_out -GCLUSTER=1 -Mdir $(OUT_BUILD)/obj_cl -o tb_cl tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_cl/tb_cl $@

$(OUT_BUILD)/tb_hud: tb/out/tb_out.sv $(OUT_TB_VH) $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) --top-module tb_out -GCLUSTER=0 -Mdir $(OUT_BUILD)/obj_hud -o tb_hud tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_hud/tb_hud $@

$(OUT_BUILD)/tb_x.vvp: tb/out/tb_out_x.v $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(IVERILOG) -g2005 -Wall -Wno-timescale -Irtl/common -o $@ tb/out/tb_out_x.v $(OUT_RTL)

# test pattern and signature benches, CI and full widths
OUT_PATTERN_CONFIGS := cl:1:0 hud:0:0 full_cl:1:1 full_hud:0:1
OUT_PATTERN_BINS    := $(foreach c,$(OUT_PATTERN_CONFIGS),$(OUT_BUILD)/tb_pattern_$(word 1,$(subst :, ,$(c))))

$(OUT_PATTERN_BINS): $(OUT_BUILD)/tb_pattern_%: tb/out/tb_pattern.sv $(OUT_TB_VH) $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	config=$(filter $*:%,$(OUT_PATTERN_CONFIGS)); set -- $$(echo $$config | tr : ' '); \
	$(VERILATOR) $(OUT_VFLAGS) --top-module tb_pattern -GCLUSTER=$$2 -GFULL=$$3 -Mdir $(OUT_BUILD)/obj_pattern_$* \
	    -o tb_pattern_$* tb/out/tb_pattern.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_pattern_$*/tb_pattern_$* $@

unit-out: $(OUT_BUILD)/tb_cl $(OUT_BUILD)/tb_hud $(OUT_BUILD)/tb_x.vvp $(OUT_PATTERN_BINS)
	sh tb/out/run.sh $(OUT_BUILD)

# full rasters, outside CI, about 25 minutes
$(OUT_BUILD)/tb_full_cl: tb/out/tb_out.sv $(OUT_TB_VH) $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) --top-module tb_out -GCLUSTER=1 -GFULL=1 -Mdir $(OUT_BUILD)/obj_full_cl -o tb_full_cl tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_full_cl/tb_full_cl $@

$(OUT_BUILD)/tb_full_hud: tb/out/tb_out.sv $(OUT_TB_VH) $(OUT_RTL)
	mkdir -p $(OUT_BUILD)
	$(VERILATOR) $(OUT_VFLAGS) --top-module tb_out -GCLUSTER=0 -GFULL=1 -Mdir $(OUT_BUILD)/obj_full_hud -o tb_full_hud tb/out/tb_out.sv $(OUT_RTL)
	cp $(OUT_BUILD)/obj_full_hud/tb_full_hud $@

out-full: $(OUT_BUILD)/tb_full_cl $(OUT_BUILD)/tb_full_hud
	sh tb/out/run.sh $(OUT_BUILD) full

lint-out:
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	    --top-module line_store $(OUT_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	    --top-module out_panel $(OUT_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	    --top-module out_panel -GDUAL=0 -GH_ACTIVE=1280 -GH_TOTAL=1400 -GV_ACTIVE=480 -GV_TOTAL=500 $(OUT_RTL)
	for ppc in 1 2; do \
	    $(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Irtl/common \
	        --top-module out_signature -GPPC=$$ppc $(OUT_RTL) || exit 1; \
	done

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

# out-of-context timing and size of the test pattern (inside out_panel) and
# the signature engine at full size, outside CI. each clock is asked for a
# third above its rate. the size is LUT4 + 2 x CCU2C of each module without
# flattening, and the routed netlist is synthesized flat
OUT_TEST := $(OUT_BUILD)/pnr-test

.PHONY: pnr-out-test

pnr-out-test:
	mkdir -p $(OUT_TEST)
	for run in out_panel:cl:46.8 out_panel:hud:42.0 out_signature:cl:46.8 out_signature:hud:42.0; do \
	    unit=$$(echo $$run | cut -d: -f1); panel=$$(echo $$run | cut -d: -f2); rate=$$(echo $$run | cut -d: -f3); \
	    case $$unit:$$panel in \
	        out_panel:cl) params="$(OUT_CL_PARAMS)" ;; out_panel:hud) params="$(OUT_HUD_PARAMS)" ;; \
	        out_signature:cl) params="-set PPC 2" ;; *) params="-set PPC 1" ;; \
	    esac; \
	    name=$${unit}_$$panel; \
	    awk -v f=$$rate 'BEGIN { printf "ctx.addClock(\"clk_out\", %.2f)\nctx.addClock(\"clk_ctrl\", 33.33)\n", f * 4 / 3 }' \
	        > $(OUT_TEST)/$$name.py; \
	    $(YOSYS) -q -l $(OUT_TEST)/size_$$name.log -p "read_verilog -Irtl/common $(OUT_RTL); \
	        chparam $$params $$unit; synth_ecp5 -nowidelut -noflatten -top $$unit; \
	        tee -q -o $(OUT_TEST)/stat_$$name.txt stat" || exit 1; \
	    $(YOSYS) -q -l $(OUT_TEST)/synth_$$name.log -p "read_verilog -Irtl/common $(OUT_RTL); \
	        chparam $$params $$unit; synth_ecp5 -nowidelut -top $$unit -json $(OUT_TEST)/$$name.json" || exit 1; \
	    $(NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 --threads 1 \
	        --json $(OUT_TEST)/$$name.json --pre-pack $(OUT_TEST)/$$name.py \
	        > $(OUT_TEST)/pnr_$$name.log 2>&1 || exit 1; \
	    awk -v n=$$name '/^=== / { m = $$2 } / LUT4$$/ { l[m] = $$1 } / CCU2C$$/ { c[m] = $$1 } \
	        END { for (m in l) if (m ~ /out_pattern|out_signature|sync_word|design/) \
	            printf "%s: %s LUT4 %d + 2 x CCU2C %d = %d\n", n, m, l[m], c[m], l[m] + 2 * c[m] }' \
	        $(OUT_TEST)/stat_$$name.txt | sort; \
	    grep 'Max frequency' $(OUT_TEST)/pnr_$$name.log | tail -2 | grep -q . || exit 1; \
	    grep 'Max frequency' $(OUT_TEST)/pnr_$$name.log | tail -2 | sed "s/^/$$name: /"; \
	    ! grep -q 'FAIL at' $(OUT_TEST)/pnr_$$name.log || exit 1; \
	done
