MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= /var/cache/rbm/model
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := rbm_messages rbm_pipeline rbm_link_port

# Seeded faults: each is a model with one rule undone or one bound lowered, and the error that it
# must give. Those after the first run release 1.0's order, whose unhold walk keeps its bound, and
# one of them also frees no chain, so that the chain walker's own failure comes later.
RELEASE_1_0 := s/^  FILL_FIRST: true; /  FILL_FIRST: false; /; s/^  TURNS: true; /  TURNS: false; /

FAULTS := messages_lost_skip link_port_release_1_0 link_port_walker \
  link_port_double_grant link_port_refill_twice link_port_empty_take
messages_lost_skip.source := rbm_messages
messages_lost_skip.edit := /rule "lost release"/,/==>/{/held\[f\]\[flow_state\[f\]\.expected\] = H_NONE/d}
messages_lost_skip.error := lost sequence skipped while a copy of it waits on chip
link_port_release_1_0.source := rbm_link_port
link_port_release_1_0.edit := $(RELEASE_1_0); s/^    if chain_freed then/    if false \& chain_freed then/
link_port_release_1_0.error := alloc_valid low past its bound with free pages
link_port_walker.source := rbm_link_port
link_port_walker.edit := $(RELEASE_1_0)
link_port_walker.error := chain walker read waited past its bound
link_port_double_grant.source := rbm_link_port
link_port_double_grant.edit := $(RELEASE_1_0); s/^    elsif unhold_want & !fill_first then/    end; if unhold_want \& !fill_first then/
link_port_double_grant.error := two reads granted in one cycle
link_port_refill_twice.source := rbm_link_port
link_port_refill_twice.edit := $(RELEASE_1_0); s/ & !refill_wait & cache_count <= REFILL_LIMIT;/ \& cache_count <= REFILL_LIMIT;/
link_port_refill_twice.error := refill read granted with its data due
link_port_empty_take.source := rbm_link_port
link_port_empty_take.edit := $(RELEASE_1_0); s/(take -> alloc_ok & /(take -> /
link_port_empty_take.error := page taken from an empty cache

.PHONY: model faults clean $(MODELS) $(FAULTS)
.SECONDARY:

model: $(MODELS)

faults: $(FAULTS)

# Deadlock means a state with no rule enabled. The quiet rule and the clock
# keep every good state live, so the default stuttering check would fire on them.
$(BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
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
	  echo "$@: FAILED (status $$status, log $(BUILD)/$@.log)"; \
	  grep -A2 "error trace for the error" $(BUILD)/$@.log | tail -n 1; exit 1; \
	fi; \
	echo "$@: $$(grep 'states, ' $(BUILD)/$@.log | tr -s ' \t' ' ')"

# A seeded fault passes only when its verifier stops on the expected error.
.SECONDEXPANSION:
$(BUILD)/fault_%.m: $(MODEL_DIR)/$$($$*.source).m $(MODEL_DIR)/Makefile
	@mkdir -p $(BUILD)
	sed -e '$($*.edit)' $< > $@
	@! cmp -s $< $@ || { echo "$*: the edit changed nothing"; exit 1; }

$(FAULTS): %: $(BUILD)/fault_%
	@echo "seeding $@"
	@status=0; timeout $(LIMIT) $(BUILD)/fault_$@ > $(BUILD)/fault_$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ] || ! grep -qF "$($@.error)" $(BUILD)/fault_$@.log; then \
	  tail -n 20 $(BUILD)/fault_$@.log; \
	  echo "$@: FAILED (status $$status, expected error not found, log $(BUILD)/fault_$@.log)"; exit 1; \
	fi; \
	echo "$@: stopped on \"$($@.error)\" after $$(grep 'states, ' $(BUILD)/fault_$@.log | tr -s ' \t' ' ')"

clean:
	rm -f $(foreach name,$(MODELS) $(FAULTS:%=fault_%),$(BUILD)/$(name) $(BUILD)/$(name).c $(BUILD)/$(name).log) \
	  $(FAULTS:%=$(BUILD)/fault_%.m)
