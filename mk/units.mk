# per-unit resource figures of the tree against a reference release, and the
# test functions against their allowances. UNITS_REF=bcc8a1c UNITS_LIMIT=0.10
# repeats the growth check of release 1.1 against the golden release
UNITS_DIR   := $(BUILD)/units
UNITS_REF   ?= 6a62f66
UNITS_LIMIT ?=
UNITS_REF_DIR := $(UNITS_DIR)/ref-$(UNITS_REF)
RELEASE_TARGETS += unit-size

.PHONY: unit-size unit-size-ref

$(UNITS_REF_DIR)/stat.json: flow/unit_size.tcl
	rm -rf $(UNITS_REF_DIR)
	mkdir -p $(UNITS_REF_DIR)/tree
	git archive $(UNITS_REF) rtl | tar -x -C $(UNITS_REF_DIR)/tree
	cd $(UNITS_REF_DIR)/tree && UNIT_BUILD=$(abspath $(UNITS_REF_DIR)) \
	    UNIT_RTL="$$(ls $(addsuffix /*.v,$(RTL_DIRS)) | sort)" UNIT_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(abspath $(UNITS_REF_DIR))/synth.log -c $(CURDIR)/flow/unit_size.tcl

$(UNITS_REF_DIR)/units.json: $(UNITS_REF_DIR)/stat.json scripts/unit_size.py
	python3 scripts/unit_size.py $< --json $@ --markdown $(UNITS_REF_DIR)/units.md

$(UNITS_DIR)/tree/stat.json: $(RTL_FILES) $(RTL_HEADERS) flow/unit_size.tcl
	mkdir -p $(UNITS_DIR)/tree
	UNIT_BUILD=$(UNITS_DIR)/tree UNIT_RTL="$(RTL_FILES)" UNIT_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(UNITS_DIR)/tree/synth.log -c flow/unit_size.tcl

unit-size-ref: $(UNITS_REF_DIR)/units.json

unit-size: $(UNITS_REF_DIR)/units.json $(UNITS_DIR)/tree/stat.json scripts/unit_size.py
	python3 scripts/unit_size.py $(UNITS_DIR)/tree/stat.json --baseline $(UNITS_REF_DIR)/units.json \
	    --functions $(if $(UNITS_LIMIT),--limit $(UNITS_LIMIT)) \
	    --json $(UNITS_DIR)/tree/units-$(UNITS_REF).json --markdown $(UNITS_DIR)/tree/units-$(UNITS_REF).md
