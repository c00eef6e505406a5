CODEC_BUILD ?= $(BUILD)/codec
CODEC_SRC ?= rtl/codec
CODEC_RTL := $(addprefix $(CODEC_SRC)/,enc_slice.v dec_slice.v codec_rate.v codec_med.v \
             enc_predict.v enc_quant.v dec_recon.v)
CODEC_DEPS := $(CODEC_RTL) $(CODEC_SRC)/codec_params.vh tb/codec/codec_tb.v tb/codec/tb_codec.cpp \
              model/codec.cpp model/codec.h model/codec_params.h

UNIT_TESTS += unit-codec
LINT_TARGETS += lint-codec
RELEASE_TARGETS += ooc-codec

.PHONY: unit-codec lint-codec ooc-codec

lint-codec:
	for width in 32 480 640; do for top in enc_slice dec_slice; do \
		$(VERILATOR) --lint-only -Wall -I$(CODEC_SRC) --top-module $$top -GWIDTH=$$width $(CODEC_RTL) || exit 1; \
	done; done

$(CODEC_BUILD)/tb_w%/Vcodec_tb: $(CODEC_DEPS)
	mkdir -p $(CODEC_BUILD)/tb_w$*
	$(VERILATOR) --cc --exe --build -j 2 -Wall -I$(CODEC_SRC) --top-module codec_tb -GWIDTH=$* \
		--Mdir $(CODEC_BUILD)/tb_w$* -o Vcodec_tb -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
		-CFLAGS "-O2 -std=c++17 -DTB_WIDTH=$* -I$(CURDIR)/model" \
		$(addprefix $(CURDIR)/,$(CODEC_RTL) tb/codec/codec_tb.v tb/codec/tb_codec.cpp model/codec.cpp)

$(CODEC_BUILD)/framegen: tests/cases/framegen/framegen.cpp
	mkdir -p $(CODEC_BUILD)
	$(CXX) -O2 -std=c++17 -o $@ $<

# frames are named kind_seed
$(CODEC_BUILD)/frames/%.ppm: $(CODEC_BUILD)/framegen
	mkdir -p $(CODEC_BUILD)/frames
	$(CODEC_BUILD)/framegen $(firstword $(subst _, ,$*)) $(lastword $(subst _, ,$*)) $@

CODEC_FRAMES := $(addprefix $(CODEC_BUILD)/frames/,cluster-ci_2003.ppm hud-ci_2004.ppm cluster_2001.ppm hud_2002.ppm)

unit-codec: $(CODEC_BUILD)/tb_w32/Vcodec_tb $(CODEC_BUILD)/tb_w480/Vcodec_tb $(CODEC_BUILD)/tb_w640/Vcodec_tb $(CODEC_FRAMES)
	timeout 120 $(CODEC_BUILD)/tb_w32/Vcodec_tb --lines 6000 --seed 1 \
		--frame $(CODEC_BUILD)/frames/cluster-ci_2003.ppm --frame $(CODEC_BUILD)/frames/hud-ci_2004.ppm
	timeout 120 $(CODEC_BUILD)/tb_w480/Vcodec_tb --lines 800 --seed 2 --frame $(CODEC_BUILD)/frames/cluster_2001.ppm
	timeout 120 $(CODEC_BUILD)/tb_w640/Vcodec_tb --lines 600 --seed 3 --frame $(CODEC_BUILD)/frames/hud_2002.ppm

CODEC_OOC := $(CODEC_BUILD)/ooc
CODEC_OOC_FREQ := 140
CODEC_OOC_UNITS := enc_slice.640 dec_slice.640 enc_slice.480 dec_slice.480
CODEC_OOC_SEEDS := 1 2 3 4
CODEC_OOC_LOGS := $(foreach u,$(CODEC_OOC_UNITS),$(foreach s,$(CODEC_OOC_SEEDS),$(CODEC_OOC)/$(u).s$(s).log))

# each slice sits in a harness that registers every port, as codec_core does,
# and is synthesized with the options of the complete design
$(CODEC_OOC)/%.json: $(CODEC_RTL) $(CODEC_SRC)/codec_params.vh tb/codec/ooc_boundary.v
	mkdir -p $(CODEC_OOC)
	$(YOSYS) -q -l $(CODEC_OOC)/$*.yosys.log \
		-p "read_verilog -I$(CODEC_SRC) $(CODEC_RTL) tb/codec/ooc_boundary.v" \
		-p "chparam -set WIDTH $(subst .,,$(suffix $*)) $(subst _slice,_ooc,$(basename $*))" \
		-p "synth_ecp5 -nowidelut -top $(subst _slice,_ooc,$(basename $*)) -json $@.tmp" \
		-p "tee -o $(CODEC_OOC)/$*.stat stat"
	mv $@.tmp $@

# a timing miss still writes the whole log, which the report step judges
define codec_ooc_seed
$(CODEC_OOC)/$(1).s$(2).log: $(CODEC_OOC)/$(1).json
	$(NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --threads 1 --freq $(CODEC_OOC_FREQ) \
		--seed $(2) --json $$< --report $(CODEC_OOC)/$(1).s$(2).json -l $$@.tmp -q; \
		echo $$$$? > $(CODEC_OOC)/$(1).s$(2).rc
	mv $$@.tmp $$@
endef
$(foreach u,$(CODEC_OOC_UNITS),$(foreach s,$(CODEC_OOC_SEEDS),$(eval $(call codec_ooc_seed,$(u),$(s)))))

# registers of the two-clock prediction loops, whose paths the level limit leaves out
CODEC_LOOP_REGS := slice\.((left|left_key|left_sign|left_chain|pred|pred_order|flip|flip_order|flip_level|neg|neg_order|sat|sat_order|order)(\[|$$)|loop\[|(left|pred|step)_(y|co|cg)$$|recon_(y|co|cg)\.|med_)
CODEC_LEVELS := 6

# both steps run, and either one fails the target
ooc-codec:
	$(MAKE) -j4 $(CODEC_OOC_LOGS)
	status=0; \
	python3 tb/codec/ooc_report.py --freq $(CODEC_OOC_FREQ) --seeds $(words $(CODEC_OOC_SEEDS)) \
		--dir $(CODEC_OOC) $(CODEC_OOC_UNITS) || status=1; \
	for unit in $(CODEC_OOC_UNITS); do \
		python3 tb/codec/ooc_levels.py $(CODEC_OOC)/$$unit.json --top $${unit%%_*}_ooc \
			--limit $(CODEC_LEVELS) --loops '$(CODEC_LOOP_REGS)' || status=1; \
	done; \
	exit $$status
