# protocol models, checked with rumur

MODEL_DIR ?= build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_DIR):
	mkdir -p $@

# the verifier exits non-zero on an error, a deadlock or a missed cover
$(MODEL_DIR)/%.c: protocol/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --value-type int8_t --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@echo "model $*: running, at most $(MODEL_SECONDS) s"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 -E "^State Space Explored|error trace for the error" $(MODEL_DIR)/$*.log | grep -v "^--$$"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAILED, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: passed"
