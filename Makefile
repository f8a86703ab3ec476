# RBM SLICE
SHELL := /bin/bash
CONFIG := signoff/rbm.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/measure.mk
include flow/checks.mk
include flow/views.mk

.DEFAULT_GOAL := ci

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# The bench, its coverage and the mutants in one run, as CI makes it
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

model:
	$(MAKE) -C model model BUILD=$(abspath build/model)

model-faults:
	$(MAKE) -C model faults BUILD=$(abspath build/model)

# LAYOUT CHECKS BEFORE ROUTING
early: $(FLOW_BUILD)/place/$(DESIGN_TOP).def
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF
# The project's own checks run first; a miss of one does not stop the others or the sign-off run.
# SIGNOFF_FLAGS takes --release for the release bars and --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: flow-eco
	status=0; \
	for target in measure scan-shift reset-x views; do $(MAKE) $$target || status=1; done; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rbm || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: bench mutants coverage function model model-faults early signoff ci
