# Reference model and Murphi models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MURPHI_MODELS := messages pipeline
MODEL_VERIFIERS := $(MURPHI_MODELS:%=$(MODEL_BUILD)/%)
MODEL_LOGS := $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)
PYTHON ?= python3

.PHONY: model model-test

model: $(MODEL_LOGS)
	@echo "model: $(MURPHI_MODELS) passed"

model-test:
	$(PYTHON) $(MODEL_DIR)/test_prm_model.py

$(MODEL_BUILD):
	mkdir -p $@

# Generate and build the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m | $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) $< -o $@

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier; its log is kept only when it found no error
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; \
	status=$$?; \
	grep -E "hit [0-9]+ times|not hit|failed|deadlock|error\(s\) found|No error found|states, " $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "model: $* failed with status $$status, see $@.run"; \
	  exit 1; \
	fi
	@mv $@.run $@
