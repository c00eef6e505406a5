FLOW        := $(BUILD)/flow
FLOW_SEED   ?= 1
FLOW_SEEDS  ?= $(FLOW_SEED) $(filter-out $(FLOW_SEED),1 2 3 4)
CI_RASTER   ?= 0
ECP5_BB     := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5/cells_bb.v

# until a unit lands, FLOW_STUBS=1 takes its stand-in from $(FLOW)/stubs
FLOW_STUBS  ?= 0
UNIT_MODULES := rx_panel line_store codec_core out_panel telltale_unit lvds_tx supervisor
flow_missing = $(foreach m,$(UNIT_MODULES),$(if $(shell grep -lE '^module +$(m)\b' $(RTL_FILES) 2>/dev/null),,$(m)))
ifeq ($(FLOW_STUBS),1)
FLOW_RTL     = $(RTL_FILES) $(foreach m,$(flow_missing),$(FLOW)/stubs/$(m).v)
FLOW_LINT_BB = $(wildcard $(FLOW)/lint-stubs/*.v)
else
FLOW_RTL     = $(RTL_FILES)
FLOW_LINT_BB =
endif

LINT_TARGETS    += lint-top
UNIT_TESTS      += unit-flow
RELEASE_TARGETS += pnr-seeds

.PHONY: lint-top unit-flow pincheck pnr pnr-seeds flow-inputs pack-check-plain

# lint
lint-top:
	$(VERILATOR) --lint-only -Wall --top-module bridge_top $(addprefix -I,$(RTL_DIRS)) \
	    flow/lint.vlt $(SIM_PRIMS) -v $(ECP5_BB) $(FLOW_LINT_BB) $(FLOW_RTL)

# pins and flow scripts
pincheck:
	python3 scripts/pincheck.py --lpf constraints/bridge.lpf --check-rst doc/pins.rst

doc/pins.rst: constraints/bridge.lpf rtl/top/bridge_top.v scripts/pincheck.py
	python3 scripts/pincheck.py --lpf constraints/bridge.lpf --rst $@

unit-flow: pincheck
	ECPPACK=$(ECPPACK) NEXTPNR=$(NEXTPNR) sh flow/selftest.sh $(FLOW)/selftest

# synthesis, redone whenever the file list or the raster changes
$(FLOW)/inputs.txt: flow-inputs
	@mkdir -p $(FLOW)
	@echo "$(FLOW_RTL) CI_RASTER=$(CI_RASTER)" | cmp -s - $@ || echo "$(FLOW_RTL) CI_RASTER=$(CI_RASTER)" > $@

$(FLOW)/bridge.json: $(FLOW_RTL) rtl/top/release.vh flow/synth.tcl $(FLOW)/inputs.txt
	mkdir -p $(FLOW)
	FLOW_BUILD=$(FLOW) CI_RASTER=$(CI_RASTER) FLOW_RTL="$(FLOW_RTL)" FLOW_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(FLOW)/synth.log -c flow/synth.tcl

synth: $(FLOW)/bridge.json
	python3 scripts/crossings.py $(FLOW)/bridge.json --ram-allow flow/ram_crossings.txt \
	    --markdown $(FLOW)/crossings-synth.md

# multi-boot settings of the golden image, with the boot address and slot size
# of the flash map (Top level chapter, Configuration and field update)
RELEASE_USERCODE := $(shell sed -n "s/^.define BRIDGE_USERCODE 32'h\([0-9A-Fa-f_]*\).*/0x\1/p" rtl/top/release.vh | tr -d _)
PACK_BOOTADDR := 0x200000
PACK_SLOT     := 0x200000
PACK_FREQ     := 38.8
PACK_SPIMODE  := dual-spi
PACK_FLAGS     = --compress --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) \
                 --bootaddr $$(($(PACK_BOOTADDR))) --usercode $$(($(RELEASE_USERCODE)))
PACK_CHECK     = python3 scripts/pack_check.py --usercode-file rtl/top/release.vh --bootaddr $(PACK_BOOTADDR) \
                 --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) --compress --slot $(PACK_SLOT)

# ci pack step: a place and route of the full design took 669 s to 14 minutes,
# under the 15 minutes of the ci rule, so ci packs a bitstream from it. timing is the
# release check, so a clock miss does not stop this step, but an unfinished or
# incomplete routing does
pack: $(FLOW)/bridge.json pincheck
	test -n "$(RELEASE_USERCODE)"
	mkdir -p $(FLOW)/pack
	rm -f $(FLOW)/pack/bridge.config $(FLOW)/pack/bridge.bit $(FLOW)/pack/routed.json $(FLOW)/pack/plain.bit
	-$(NEXTPNR) --85k --package CABGA381 --speed 8 --json $(FLOW)/bridge.json \
	    --lpf constraints/bridge.lpf --placer static --router router2 --seed $(FLOW_SEED) --threads 2 \
	    --write $(FLOW)/pack/routed.json --textcfg $(FLOW)/pack/bridge.config \
	    --log $(FLOW)/pack/pnr.log > /dev/null 2>&1
	python3 scripts/timing_check.py $(FLOW)/pack/pnr.log --routing-only --routed $(FLOW)/pack/routed.json
	$(ECPPACK) $(PACK_FLAGS) $(FLOW)/pack/bridge.config --bit $(FLOW)/pack/bridge.bit
	$(PACK_CHECK) $(FLOW)/pack/bridge.bit
	$(MAKE) --no-print-directory pack-check-plain

# the same configuration packed without the multi-boot settings must fail the check
pack-check-plain:
	$(ECPPACK) --compress $(FLOW)/pack/bridge.config --bit $(FLOW)/pack/plain.bit
	if $(PACK_CHECK) $(FLOW)/pack/plain.bit > $(FLOW)/pack/plain-check.txt 2>&1; then \
	    cat $(FLOW)/pack/plain-check.txt; echo "pack check passed a bitstream without the multi-boot settings"; exit 1; fi
	cat $(FLOW)/pack/plain-check.txt
	for setting in usercode 'boot address' 'spi mode' 'configuration clock'; do \
	    grep -q "^packcheck: FAIL $$setting" $(FLOW)/pack/plain-check.txt || { echo "no failure on $$setting"; exit 1; }; done

# place and route, outside ci
pnr: $(FLOW)/bridge.json pincheck
	NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) PACK_FLAGS="$(PACK_FLAGS)" PACK_CHECK="$(PACK_CHECK)" \
	    sh flow/pnr.sh $(FLOW)/bridge.json $(FLOW_SEED) $(FLOW)/seed-$(FLOW_SEED)
	cp $(FLOW)/seed-$(FLOW_SEED)/bridge.bit $(FLOW)/bridge.bit

pnr-seeds: $(FLOW)/bridge.json pincheck
	NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) PACK_FLAGS="$(PACK_FLAGS)" PACK_CHECK="$(PACK_CHECK)" \
	    sh flow/seeds.sh $(FLOW)/bridge.json $(FLOW) $(FLOW_SEEDS)
	cp $(FLOW)/seed-$(FLOW_SEED)/bridge.bit $(FLOW)/bridge.bit
