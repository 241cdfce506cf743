# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := bank_handoff residual_update
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-check model-faults
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: model-check model-faults

model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the verifier for $*"
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier, keeping the log only when it finds no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*, at most $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.partial; then \
	  mv $@.partial $@; \
	  echo "model: $* passed, $$(grep 'states,' $@ | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "model: $* FAILED with status $$status, see $@.partial"; \
	  grep -A 2 "error trace for the error" $@.partial || tail -5 $@.partial; \
	  exit 1; \
	fi

# Catch every seeded fault and pass every alternative
model-faults:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) MODEL_CFLAGS="$(MODEL_CFLAGS)" \
	  bash $(MODEL_DIR)/faults.sh $(MODEL_BUILD)/faults
