MODEL_BUILD   := $(BUILD)/model
MODEL_LIB_SRC := model/codec.cpp model/image.cpp model/bridge.cpp model/schedule.cpp
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_FRAMES  := tests/cases/frames.txt
QUALITY_RUN   ?= latest

$(MODEL_BUILD)/quality: $(MODEL_LIB_SRC) model/quality.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(MODEL_LIB_SRC) model/quality.cpp

$(MODEL_BUILD)/test_model: $(MODEL_LIB_SRC) model/test_model.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(MODEL_LIB_SRC) model/test_model.cpp

$(MODEL_BUILD)/framegen: tests/cases/framegen/framegen.cpp
	@mkdir -p $(MODEL_BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

# generated headers must match their script
.PHONY: model-params-check
model-params-check: model/gen_params.py model/codec_params.h rtl/codec/codec_params.vh
	@mkdir -p $(MODEL_BUILD)/params
	python3 model/gen_params.py --c-out $(MODEL_BUILD)/params/codec_params.h --v-out $(MODEL_BUILD)/params/codec_params.vh
	diff model/codec_params.h $(MODEL_BUILD)/params/codec_params.h
	diff rtl/codec/codec_params.vh $(MODEL_BUILD)/params/codec_params.vh

.PHONY: unit-model
unit-model: model-params-check $(MODEL_BUILD)/test_model $(MODEL_BUILD)/framegen
	@mkdir -p $(MODEL_BUILD)/unit
	timeout 60 $(MODEL_BUILD)/test_model $(MODEL_BUILD)/framegen $(MODEL_BUILD)/unit
UNIT_TESTS += unit-model

.PHONY: model-frames
model-frames: $(MODEL_BUILD)/framegen $(MODEL_FRAMES)
	@mkdir -p $(MODEL_BUILD)/frames
	$(MODEL_BUILD)/framegen --list $(MODEL_FRAMES) $(MODEL_BUILD)/frames
	$(MODEL_BUILD)/framegen --list $(MODEL_FRAMES) $(MODEL_BUILD)/frames --ci

quality: model-params-check model-frames $(MODEL_BUILD)/quality
	$(MODEL_BUILD)/quality $(MODEL_FRAMES) $(MODEL_BUILD)/frames $(MODEL_BUILD)/quality.txt \
		runs/quality-$(QUALITY_RUN).md $(MODEL_BUILD)/line_bits.csv

# the decode schedule alone, with the limp-home loader and the board test
.PHONY: schedule
schedule: $(MODEL_BUILD)/quality
	$(MODEL_BUILD)/quality --schedule-only $(MODEL_BUILD)/schedule.txt
