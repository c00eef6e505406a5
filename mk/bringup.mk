BRINGUP_BUILD   := $(BUILD)/bringup
BRINGUP_LIB_SRC := model/codec.cpp model/image.cpp model/bridge.cpp model/bringup.cpp
BRINGUP_HEADERS := model/codec.h model/image.h model/bridge.h model/bringup.h
BRINGUP_COLOUR  ?= 123456

$(BRINGUP_BUILD)/bringup_signatures: $(BRINGUP_LIB_SRC) model/bringup_signatures.cpp $(BRINGUP_HEADERS)
	@mkdir -p $(BRINGUP_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(BRINGUP_LIB_SRC) model/bringup_signatures.cpp

$(BRINGUP_BUILD)/test_bringup: $(BRINGUP_LIB_SRC) model/test_bringup.cpp $(BRINGUP_HEADERS)
	@mkdir -p $(BRINGUP_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(BRINGUP_LIB_SRC) model/test_bringup.cpp

.PHONY: bringup-signatures unit-bringup

bringup-signatures: $(BRINGUP_BUILD)/bringup_signatures
	$(BRINGUP_BUILD)/bringup_signatures --raster ci --colour $(BRINGUP_COLOUR)
	$(BRINGUP_BUILD)/bringup_signatures --raster full --colour $(BRINGUP_COLOUR)

# the cluster picture without its link B complement must leave swaps unseen
unit-bringup: $(BRINGUP_BUILD)/test_bringup $(BRINGUP_BUILD)/bringup_signatures
	timeout 60 $(BRINGUP_BUILD)/test_bringup | tee $(BRINGUP_BUILD)/test_bringup.log
	grep -q "^wiring: 25 cases, 0 unchanged" $(BRINGUP_BUILD)/test_bringup.log
	grep -q "^test_bringup: 0 failures" $(BRINGUP_BUILD)/test_bringup.log
	! timeout 60 $(BRINGUP_BUILD)/test_bringup --without-complement > $(BRINGUP_BUILD)/without_complement.log
	grep -q "^wiring: 25 cases, 5 unchanged" $(BRINGUP_BUILD)/without_complement.log
	$(BRINGUP_BUILD)/bringup_signatures --raster ci --colour $(BRINGUP_COLOUR) > $(BRINGUP_BUILD)/signatures-ci.txt
	test $$(grep -c " crc 0x" $(BRINGUP_BUILD)/signatures-ci.txt) -eq 8
UNIT_TESTS += unit-bringup
