MODEL_DIR := $(BUILD)/mem/murphi

.PHONY: model model-mutants

model:
	formal/murphi/run_model.sh formal/murphi/frame_store.m $(MODEL_DIR)
	$(MAKE) model-mutants

# every broken rule must make the model fail
model-mutants:
	mkdir -p $(MODEL_DIR)/mutants
	names=$$(python3 formal/murphi/mutate.py formal/murphi/frame_store.m formal/murphi/mutants.txt $(MODEL_DIR)/mutants) || exit 1; \
	for name in $$names; do \
	    formal/murphi/run_model.sh $(MODEL_DIR)/mutants/frame_store_$$name.m $(MODEL_DIR)/mutants fail || exit 1; \
	done
