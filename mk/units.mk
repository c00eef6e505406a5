# per-unit resource figures, the growth of each unit judged against the golden release
UNITS_DIR   := $(BUILD)/units
UNITS_REF   ?= bcc8a1c
RELEASE_TARGETS += unit-size

.PHONY: unit-size unit-size-ref

$(UNITS_DIR)/ref/stat.json: flow/unit_size.tcl
	rm -rf $(UNITS_DIR)/ref
	mkdir -p $(UNITS_DIR)/ref/tree
	git archive $(UNITS_REF) rtl | tar -x -C $(UNITS_DIR)/ref/tree
	cd $(UNITS_DIR)/ref/tree && UNIT_BUILD=$(abspath $(UNITS_DIR)/ref) \
	    UNIT_RTL="$$(ls $(addsuffix /*.v,$(RTL_DIRS)) | sort)" UNIT_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(abspath $(UNITS_DIR)/ref)/synth.log -c $(CURDIR)/flow/unit_size.tcl

$(UNITS_DIR)/ref/units.json: $(UNITS_DIR)/ref/stat.json scripts/unit_size.py
	python3 scripts/unit_size.py $< --json $@ --markdown $(UNITS_DIR)/ref/units.md

$(UNITS_DIR)/tree/stat.json: $(RTL_FILES) $(RTL_HEADERS) flow/unit_size.tcl
	mkdir -p $(UNITS_DIR)/tree
	UNIT_BUILD=$(UNITS_DIR)/tree UNIT_RTL="$(RTL_FILES)" UNIT_INCDIRS="$(RTL_DIRS)" \
	    $(YOSYS) -q -l $(UNITS_DIR)/tree/synth.log -c flow/unit_size.tcl

unit-size-ref: $(UNITS_DIR)/ref/units.json

unit-size: $(UNITS_DIR)/ref/units.json $(UNITS_DIR)/tree/stat.json scripts/unit_size.py
	python3 scripts/unit_size.py $(UNITS_DIR)/tree/stat.json --baseline $(UNITS_DIR)/ref/units.json \
	    --json $(UNITS_DIR)/tree/units.json --markdown $(UNITS_DIR)/tree/units.md
