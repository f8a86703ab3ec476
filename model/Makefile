MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= /var/cache/rbm/model
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := rbm_messages rbm_pipeline

.PHONY: model clean $(MODELS)
.SECONDARY:

model: $(MODELS)

# Deadlock means a state with no rule enabled. The quiet rule and the clock
# keep every good state live, so the default stuttering check would fire on them.
$(BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that finds an error, runs out of time or prints no summary fails.
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -q "No error found" $(BUILD)/$@.log || [ $$status -ne 0 ] || status=1; \
	if [ $$status -ne 0 ]; then \
	  grep -v "states explored in\|liveness constraints proved" $(BUILD)/$@.log | tail -n 60; \
	  echo "$@: FAILED (status $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "$@: $$(grep 'states, ' $(BUILD)/$@.log | tr -s ' \t' ' ')"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
