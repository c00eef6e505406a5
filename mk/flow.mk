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

.PHONY: lint-top unit-flow pincheck pnr pnr-seeds flow-inputs pack-check-plain pack-check-golden pack-check-previous golden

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

# pack settings by image (Top level chapter, Configuration and field update).
# the update image takes the configuration clock and spi mode of the golden one,
# its own usercode and no boot address, so a reload from it goes back to address 0
RELEASE_USERCODE := $(shell sed -n "s/^.define BRIDGE_USERCODE 32'h\([0-9A-Fa-f_]*\).*/0x\1/p" rtl/top/release.vh | tr -d _)
GOLDEN_USERCODE  := 0x43440100
PREVIOUS_USERCODE := 0x43440101
PACK_BOOTADDR := 0x200000
PACK_SLOT     := 0x200000
PACK_FREQ     := 38.8
PACK_SPIMODE  := dual-spi
PACK_COMMON    = --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) --compress --slot $(PACK_SLOT)

# update image
PACK_FLAGS     = --compress --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) --usercode $$(($(RELEASE_USERCODE)))
PACK_CHECK     = python3 scripts/pack_check.py --mode update --usercode-file rtl/top/release.vh \
                 --golden-usercode $(GOLDEN_USERCODE) $(PACK_COMMON)

# golden image, for pack-check-golden and the check of a rebuilt golden image
PACK_FLAGS_GOLDEN  = --compress --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) \
                     --bootaddr $$(($(PACK_BOOTADDR))) --usercode $$(($(GOLDEN_USERCODE)))
PACK_CHECK_GOLDEN  = python3 scripts/pack_check.py --mode golden --bootaddr $(PACK_BOOTADDR) $(PACK_COMMON)

# ci pack step: ci places and routes the committed seed with the release
# settings of flow/pnr.sh (timing driven, one thread), so the bitstream that ci
# packs is the release layout of that seed, and every clock, hold, crossing and
# edge clock is checked on it. a router that does not converge ends as a
# failure after PNR_TIMEOUT seconds, inside the ci limit
pack: $(FLOW)/bridge.json pincheck
	test -n "$(RELEASE_USERCODE)"
	mkdir -p $(FLOW)/pack
	rm -f $(FLOW)/pack/plain.bit $(FLOW)/pack/golden.bit $(FLOW)/pack/previous.bit
	FLOW_THREADS=1 PNR_TIMEOUT=7200 NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) PACK_FLAGS="$(PACK_FLAGS)" \
	    PACK_CHECK="$(PACK_CHECK)" sh flow/pnr.sh $(FLOW)/bridge.json $(FLOW_SEED) $(FLOW)/pack
	cat $(FLOW)/pack/timing.md
	$(MAKE) --no-print-directory pack-check-plain pack-check-golden pack-check-previous

# the same configuration packed without the update settings must fail the check
pack-check-plain:
	$(ECPPACK) --compress $(FLOW)/pack/bridge.config --bit $(FLOW)/pack/plain.bit
	if $(PACK_CHECK) $(FLOW)/pack/plain.bit > $(FLOW)/pack/plain-check.txt 2>&1; then \
	    cat $(FLOW)/pack/plain-check.txt; echo "pack check passed a bitstream without the update settings"; exit 1; fi
	cat $(FLOW)/pack/plain-check.txt
	for setting in usercode 'spi mode' 'configuration clock'; do \
	    grep -q "^packcheck: FAIL $$setting" $(FLOW)/pack/plain-check.txt || { echo "no failure on $$setting"; exit 1; }; done

# packed with the golden settings, it must pass the golden check and fail the
# update check on the usercode and the boot address
pack-check-golden:
	$(ECPPACK) $(PACK_FLAGS_GOLDEN) $(FLOW)/pack/bridge.config --bit $(FLOW)/pack/golden.bit
	$(PACK_CHECK_GOLDEN) --usercode $(GOLDEN_USERCODE) $(FLOW)/pack/golden.bit
	if $(PACK_CHECK) $(FLOW)/pack/golden.bit > $(FLOW)/pack/golden-check.txt 2>&1; then \
	    cat $(FLOW)/pack/golden-check.txt; echo "pack check passed a bitstream with the golden settings"; exit 1; fi
	cat $(FLOW)/pack/golden-check.txt
	for setting in usercode 'boot address'; do \
	    grep -q "^packcheck: FAIL $$setting" $(FLOW)/pack/golden-check.txt || { echo "no failure on $$setting"; exit 1; }; done

# packed with the update settings of the previous release, it must fail the
# update check on the usercode alone
pack-check-previous:
	$(ECPPACK) --compress --freq $(PACK_FREQ) --spimode $(PACK_SPIMODE) --usercode $$(($(PREVIOUS_USERCODE))) \
	    $(FLOW)/pack/bridge.config --bit $(FLOW)/pack/previous.bit
	if $(PACK_CHECK) $(FLOW)/pack/previous.bit > $(FLOW)/pack/previous-check.txt 2>&1; then \
	    cat $(FLOW)/pack/previous-check.txt; echo "pack check passed a bitstream with the previous release's settings"; exit 1; fi
	cat $(FLOW)/pack/previous-check.txt
	grep -q "^packcheck: FAIL usercode" $(FLOW)/pack/previous-check.txt || { echo "no failure on usercode"; exit 1; }
	test "$$(grep -c '^packcheck: FAIL' $(FLOW)/pack/previous-check.txt)" = 1 || { echo "failures beyond the usercode"; exit 1; }

# golden image, rebuilt from the release 1.0 tree with that tree's own flow and
# pack settings. the digest is that of the release run's image, and it holds
# only with the same yosys, nextpnr-ecp5 and ecppack versions
GOLDEN_COMMIT := bcc8a1c3d2dd154fee2b4591972397d260f50842
GOLDEN_SHA256 := 69931b58ec9d7e32bb384066847b39aad92c658dd514cbd16d8ae89cfba4a596
GOLDEN        := $(BUILD)/golden

golden:
	rm -rf $(GOLDEN)
	mkdir -p $(GOLDEN)/tree
	git archive $(GOLDEN_COMMIT) | tar -x -C $(GOLDEN)/tree
	MAKEFLAGS= $(MAKE) -C $(GOLDEN)/tree BUILD=build YOSYS=$(YOSYS) NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) pnr
	cp $(GOLDEN)/tree/build/flow/bridge.bit $(GOLDEN)/bridge.bit
	$(PACK_CHECK_GOLDEN) --usercode $(GOLDEN_USERCODE) $(GOLDEN)/bridge.bit
	echo "$(GOLDEN_SHA256)  $(GOLDEN)/bridge.bit" | sha256sum -c -

# place and route, outside ci
pnr: $(FLOW)/bridge.json pincheck
	NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) PACK_FLAGS="$(PACK_FLAGS)" PACK_CHECK="$(PACK_CHECK)" \
	    sh flow/pnr.sh $(FLOW)/bridge.json $(FLOW_SEED) $(FLOW)/seed-$(FLOW_SEED)
	cp $(FLOW)/seed-$(FLOW_SEED)/bridge.bit $(FLOW)/bridge.bit

pnr-seeds: $(FLOW)/bridge.json pincheck
	NEXTPNR=$(NEXTPNR) ECPPACK=$(ECPPACK) PACK_FLAGS="$(PACK_FLAGS)" PACK_CHECK="$(PACK_CHECK)" \
	    sh flow/seeds.sh $(FLOW)/bridge.json $(FLOW) $(FLOW_SEEDS)
	cp $(FLOW)/seed-$(FLOW_SEED)/bridge.bit $(FLOW)/bridge.bit
