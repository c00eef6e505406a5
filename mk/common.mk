COMMON_BUILD := $(BUILD)/common

.PHONY: unit-common
unit-common:
	@mkdir -p $(COMMON_BUILD)
	$(IVERILOG) -g2005 -o $(COMMON_BUILD)/tb_common tb/common/tb_common.v $(wildcard rtl/common/*.v) sim/ecp5/FD1S3BX.v
	timeout 120 vvp -n $(COMMON_BUILD)/tb_common | tee $(COMMON_BUILD)/tb_common.log
	grep -q "^[0-9]* passed, 0 failed" $(COMMON_BUILD)/tb_common.log
UNIT_TESTS += unit-common
