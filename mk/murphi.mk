MODEL_DIR := $(BUILD)/mem/murphi
MODELS := frame_store limp_home board_test

.PHONY: model model-mutants

model:
	for model in $(MODELS); do \
	    formal/murphi/run_model.sh formal/murphi/$$model.m $(MODEL_DIR) || exit 1; \
	done
	$(MAKE) model-mutants

# every broken rule must make its model fail
model-mutants:
	mkdir -p $(MODEL_DIR)/mutants
	for model in $(MODELS); do \
	    table=formal/murphi/mutants.txt; \
	    [ $$model = frame_store ] || table=formal/murphi/$${model}_mutants.txt; \
	    names=$$(python3 formal/murphi/mutate.py formal/murphi/$$model.m $$table $(MODEL_DIR)/mutants) || exit 1; \
	    [ -n "$$names" ] || { echo "FAIL $$model: no mutants in $$table"; exit 1; }; \
	    for name in $$names; do \
	        formal/murphi/run_model.sh $(MODEL_DIR)/mutants/$${model}_$$name.m $(MODEL_DIR)/mutants fail || exit 1; \
	    done; \
	done
