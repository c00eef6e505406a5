MEM_BUILD := $(BUILD)/mem
MEM_RTL   := $(sort $(wildcard rtl/mem/*.v)) rtl/common/async_fifo.v rtl/common/reset_sync.v \
             rtl/common/reset_copy.v sim/ecp5/FD1S3BX.v \
             rtl/common/sync_bit.v rtl/common/sync_pulse.v rtl/common/sync_word.v
MEM_CELLS := sim/ecp5/BB.v sim/ecp5/IFS1P3DX.v sim/ecp5/ODDRX1F.v sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v
MEM_CODEC := rtl/codec/enc_slice.v rtl/codec/dec_slice.v rtl/codec/codec_rate.v rtl/codec/codec_med.v \
             rtl/codec/enc_predict.v rtl/codec/enc_quant.v rtl/codec/dec_recon.v
MEM_BT    := tb/mem/tb_board_test.v rtl/mem/mem_bank.v rtl/mem/mem_board_test.v rtl/mem/mem_scale.v rtl/mem/mem_phy.v \
             rtl/mem/mem_data_reset.v $(MEM_CELLS) sim/sram/sram_zbt.v
MEM_BT_GROUPS := good-0 traffic-0 faults-0 faults-1
MEM_LOGS  := $(MEM_BUILD)/tb_frame_store.log $(MEM_BUILD)/tb_codec_core_data.log \
             $(MEM_BUILD)/tb_codec_core_resets.log $(MEM_BUILD)/tb_codec_core_board.log $(MEM_BUILD)/iologic.log $(MEM_BUILD)/tb_sram_zbt.log \
             $(MEM_BUILD)/tb_async_fifo.log $(foreach group,$(MEM_BT_GROUPS),$(MEM_BUILD)/tb_board_test_$(group).log)

UNIT_TESTS   += unit-mem
LINT_TARGETS += lint-mem

.PHONY: unit-mem lint-mem mem-iologic mem-bt-full

# the three case groups of tb_codec_core run side by side, one core each
unit-mem:
	@mkdir -p $(MEM_BUILD)
	rm -f $(MEM_LOGS)
	$(CXX) -O2 -std=c++17 -Wall -Imodel -o $(MEM_BUILD)/codec_expect tb/mem/codec_expect.cpp model/codec.cpp
	$(MEM_BUILD)/codec_expect $(MEM_BUILD)
	$(IVERILOG) -g2012 -Wall -o $(MEM_BUILD)/tb_frame_store -Irtl/common tb/mem/tb_frame_store.v rtl/mem/mem_frame_store.v
	$(IVERILOG) -g2012 -o $(MEM_BUILD)/tb_codec_core -Irtl/common -Irtl/mem -Irtl/codec -DEXPECT_DIR=\"$(MEM_BUILD)\" \
	    tb/mem/tb_codec_core.v $(MEM_RTL) $(MEM_CELLS) sim/sram/sram_zbt.v $(MEM_CODEC)
	$(IVERILOG) -g2012 -Wall -o $(MEM_BUILD)/tb_sram_zbt tb/mem/tb_sram_zbt.v sim/sram/sram_zbt.v
	$(IVERILOG) -g2012 -Wall -o $(MEM_BUILD)/tb_async_fifo tb/mem/tb_async_fifo.v rtl/common/async_fifo.v rtl/common/sync_bit.v
	$(IVERILOG) -g2012 -o $(MEM_BUILD)/tb_board_test -Irtl/common $(MEM_BT)
	vvp -n $(MEM_BUILD)/tb_frame_store > $(MEM_BUILD)/tb_frame_store.log 2>&1; grep -h "passed," $(MEM_BUILD)/tb_frame_store.log || true
	vvp -n $(MEM_BUILD)/tb_sram_zbt > $(MEM_BUILD)/tb_sram_zbt.log 2>&1; grep -h "passed," $(MEM_BUILD)/tb_sram_zbt.log || true
	timeout 900 vvp -n $(MEM_BUILD)/tb_async_fifo > $(MEM_BUILD)/tb_async_fifo.log 2>&1 & \
	for group in $(MEM_BT_GROUPS); do \
	    timeout 900 vvp -n $(MEM_BUILD)/tb_board_test +group=$${group%-*} +bank=$${group#*-} \
	        > $(MEM_BUILD)/tb_board_test_$$group.log 2>&1 & \
	done; \
	timeout 2400 vvp -n $(MEM_BUILD)/tb_codec_core +resets > $(MEM_BUILD)/tb_codec_core_resets.log 2>&1 & \
	timeout 2400 vvp -n $(MEM_BUILD)/tb_codec_core +board > $(MEM_BUILD)/tb_codec_core_board.log 2>&1 & \
	timeout 2400 vvp -n $(MEM_BUILD)/tb_codec_core > $(MEM_BUILD)/tb_codec_core_data.log 2>&1; wait
	grep -h "passed," $(MEM_BUILD)/tb_codec_core_data.log $(MEM_BUILD)/tb_codec_core_resets.log \
	    $(MEM_BUILD)/tb_codec_core_board.log $(MEM_BUILD)/tb_async_fifo.log \
	    $(foreach group,$(MEM_BT_GROUPS),$(MEM_BUILD)/tb_board_test_$(group).log) || true
	$(MAKE) --no-print-directory mem-iologic > $(MEM_BUILD)/iologic.log 2>&1; tail -1 $(MEM_BUILD)/iologic.log
	python3 tb/mem/summary.py $(MEM_LOGS)

# every sram pin register must land in the i/o logic
mem-iologic:
	@mkdir -p $(MEM_BUILD)/phy_pnr
	$(YOSYS) -q -p "read_verilog rtl/mem/mem_phy.v tests/cases/mem/phy_pnr_top.v; synth_ecp5 -top phy_pnr_top -json $(MEM_BUILD)/phy_pnr/phy.json"
	$(NEXTPNR) --85k --package CABGA381 --speed 8 --seed 1 --json $(MEM_BUILD)/phy_pnr/phy.json \
	    --lpf tests/cases/mem/phy_pnr.lpf --write $(MEM_BUILD)/phy_pnr/phy_routed.json > $(MEM_BUILD)/phy_pnr/pnr.log 2>&1
	python3 tb/mem/check_iologic.py $(MEM_BUILD)/phy_pnr/phy_routed.json 51

# board test of a whole bank at full size, each case on its own core. Icarus
# took more than two hours a case, so this bench is built by Verilator: two
# states, so the bus contention checks and the cases that need an unknown
# word (CE1# stuck off, the hold failure) stay in the Icarus groups of unit-mem
MEM_BT_FULL := a-good:0:0:0 b-good:1:0:0 a-a20-high:0:2:20 a-dq7-short:0:6:7
MEM_BT_VFLAGS := --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -MAKEFLAGS OPT_FAST=-O2 -Irtl/common

$(MEM_BUILD)/bt_full/tb_board_test: $(MEM_BT)
	@mkdir -p $(MEM_BUILD)/bt_full
	rm -rf $(MEM_BUILD)/bt_full/obj
	$(VERILATOR) $(MEM_BT_VFLAGS) --top-module tb_board_test -GTEST_BITS=21 -Mdir $(MEM_BUILD)/bt_full/obj \
	    -o tb_board_test $(MEM_BT) > $(MEM_BUILD)/bt_full/build.log 2>&1 \
	    || { tail -20 $(MEM_BUILD)/bt_full/build.log; exit 1; }
	cp $(MEM_BUILD)/bt_full/obj/tb_board_test $@

mem-bt-full: $(MEM_BUILD)/bt_full/tb_board_test
	rm -f $(MEM_BUILD)/bt_full/*.log $(MEM_BUILD)/bt_full/*.time
	for run in $(MEM_BT_FULL); do \
	    set -- $$(echo $$run | tr : ' '); \
	    ( start=$$(date +%s); \
	      timeout 3600 $< +group=one +bank=$$2 +fault=$$3 +line=$$4 +verbose > $(MEM_BUILD)/bt_full/$$1.log 2>&1; \
	      echo "$$1: exit $$?, $$(( $$(date +%s) - start )) s wall" > $(MEM_BUILD)/bt_full/$$1.time ) & \
	done; wait
	cat $(MEM_BUILD)/bt_full/*.time
	grep -h "passed,\|SRAM clocks\|derived" $(MEM_BUILD)/bt_full/*.log || true
	for run in $(MEM_BT_FULL); do name=$${run%%:*}; \
	    grep -q "at TEST_BITS 21: " $(MEM_BUILD)/bt_full/$$name.log || { echo "FAIL $$name: no full-width result"; exit 1; }; done
	python3 tb/mem/summary.py $(addprefix $(MEM_BUILD)/bt_full/,$(addsuffix .log,$(foreach run,$(MEM_BT_FULL),$(word 1,$(subst :, ,$(run))))))

lint-mem:
	$(VERILATOR) --lint-only -Wall -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-VARHIDDEN -Wno-SYNCASYNCNET \
	    -Irtl/common -Irtl/mem -Irtl/codec --top-module codec_core $(MEM_RTL) $(MEM_CELLS) $(MEM_CODEC)

# sram side of the unit at full size, out of context, four seeds side by side
# with one nextpnr thread each. the committed seed and at least one other must
# meet every clock, because one seed alone has passed by less than the spread
# between seeds
MEM_OOC     ?= $(MEM_BUILD)/ooc
MEM_OOC_CLOCKS ?= tests/cases/mem/mem_ooc_clocks.py
MEM_OOC_SEED   := 1
MEM_OOC_SEEDS  := 1 2 3 4
MEM_OOC_RTL := rtl/mem/mem_sram.v rtl/mem/mem_data_reset.v rtl/mem/mem_bank.v rtl/mem/mem_board_test.v rtl/mem/mem_scale.v \
               rtl/mem/mem_frame_store.v rtl/mem/mem_dpram.v \
               rtl/mem/mem_pulse_merge.v rtl/common/async_fifo.v rtl/common/reset_sync.v rtl/common/reset_copy.v rtl/common/sync_bit.v \
               rtl/common/sync_word.v tests/cases/mem/mem_ooc_top.v

.PHONY: ooc-mem
RELEASE_TARGETS += ooc-mem mem-bt-full

ooc-mem:
	@mkdir -p $(MEM_OOC)
	rm -rf $(MEM_OOC)/mem.json $(addprefix $(MEM_OOC)/seed,$(MEM_OOC_SEEDS))
	$(YOSYS) -q -l $(MEM_OOC)/yosys.log -p "read_verilog -Irtl/common $(MEM_OOC_RTL)" \
	    -p "synth_ecp5 -top mem_ooc_top -json $(MEM_OOC)/mem.json" -p "tee -o $(MEM_OOC)/mem.stat stat"
	for seed in $(MEM_OOC_SEEDS); do \
	    mkdir -p $(MEM_OOC)/seed$$seed; \
	    ( $(NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --threads 1 --seed $$seed \
	        --placer static --router router2 --pre-pack $(MEM_OOC_CLOCKS) --json $(MEM_OOC)/mem.json \
	        --report $(MEM_OOC)/seed$$seed/report.json -l $(MEM_OOC)/seed$$seed/pnr.log -q; \
	      echo $$? > $(MEM_OOC)/seed$$seed/rc ) & \
	done; wait
	@passed=""; committed=no; \
	for seed in $(MEM_OOC_SEEDS); do \
	    python3 tb/mem/ooc_report.py $(MEM_OOC)/seed$$seed/pnr.log $(MEM_OOC)/seed$$seed/rc $(MEM_OOC_CLOCKS) \
	        > $(MEM_OOC)/seed$$seed/report.txt 2>&1; \
	    status=$$?; \
	    echo "seed $$seed"; \
	    grep -v '^ooc-mem: PASS$$' $(MEM_OOC)/seed$$seed/report.txt; \
	    if [ $$status = 0 ]; then \
	        passed="$$passed $$seed"; \
	        if [ $$seed = $(MEM_OOC_SEED) ]; then committed=yes; fi; \
	    fi; \
	done; \
	count=$$(echo $$passed | wc -w); \
	echo "ooc-mem: $$count of $(words $(MEM_OOC_SEEDS)) seeds meet every clock (seeds:$${passed:- none})"; \
	if [ $$committed = yes ] && [ $$count -ge 2 ]; then \
	    echo "ooc-mem: PASS"; \
	else \
	    echo "ooc-mem: FAIL, seed $(MEM_OOC_SEED) and at least one other seed must meet every clock"; exit 1; \
	fi
