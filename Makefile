BUILD      ?= build
VERILATOR  ?= verilator
IVERILOG   ?= iverilog
YOSYS      ?= yosys
NEXTPNR    ?= nextpnr-ecp5
ECPPACK    ?= ecppack
CXX        ?= g++
CXXFLAGS   ?= -O2 -std=c++17 -Wall

RTL_DIRS   := rtl/common rtl/codec rtl/mem rtl/rx rtl/out rtl/ctrl rtl/top
RTL_FILES   = $(sort $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.v)))
RTL_HEADERS = $(sort $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.vh)))
SIM_PRIMS   = $(sort $(wildcard sim/ecp5/*.v))

UNIT_TESTS :=
LINT_TARGETS :=
RELEASE_TARGETS :=

.PHONY: all test lint unit tb synth pack model quality pnr release clean

all: test

include $(sort $(wildcard mk/*.mk))

# synthesis and the pack take the longest, so they start first
test: synth pack lint unit tb

lint: $(LINT_TARGETS)

unit: $(UNIT_TESTS)

# the longest runs are started first
RELEASE_FIRST = tb-full-raster netlist-sim full-rates netlist-ctrl coverage pnr-seeds

release: $(RELEASE_FIRST) test $(filter-out $(RELEASE_FIRST),$(RELEASE_TARGETS))

clean:
	rm -rf $(BUILD)/*
