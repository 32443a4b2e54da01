MODEL_DIR := $(BUILD)/model
MODEL_NAMES := cas_channel cas_table
MODEL_SECONDS := 300
MODEL_THREADS := 4
RUMUR ?= rumur
MODEL_CC ?= gcc

MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

model: $(MODEL_LOGS)

$(MODEL_SOURCES): $(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the log is kept only for a pass, so a failing model runs again on the next make
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $@.run | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  grep -m1 -A2 'error trace for' $@.run | tail -1; \
	  echo "$*: FAIL after $$seconds s ($$states), trace in $@.run"; exit 1; \
	fi; \
	mv $@.run $@; \
	echo "$*: PASS, $$states in $$seconds s"

.PHONY: model
