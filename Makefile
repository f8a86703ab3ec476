# RBM SLICE
SHELL := /bin/bash
CONFIG := signoff/rbm.toml
ECO1_CONFIG := signoff/rbm_eco1.toml
SIGNOFF_OUT := build/signoff

# Release 1.1 is the layout that integration takes, so the hand-off views come from its database.
VIEWS_DB ?= build/eco1/eco/rbm.odb

include flow/flow.mk
include flow/measure.mk
include flow/checks.mk
include flow/views.mk
include flow/eco1.mk

.DEFAULT_GOAL := ci

# FUNCTION
# Release 1.0 keeps its lock, design and bench. Coverage and mutants are judged on release 1.1's patched copy.
# Each sign-off run gets its own core count, which CI shares out among the runs that it starts side by side.
BENCH_JOBS ?= 4
COVERAGE_JOBS ?= 4
MUTANT_JOBS ?= 8

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/mutants

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/function

coverage:
	signoff run $(CONFIG) --only coverage -j $(COVERAGE_JOBS) --out $(SIGNOFF_OUT)/coverage

# CI makes the patched copy once before its groups start and then clears ECO1_COPY, because two makes that
# rebuild the copy at the same time remove each other's files.
ECO1_COPY ?= $(ECO1_BUILD)/patched

eco1-copy: $(ECO1_BUILD)/patched

eco1-bench: $(ECO1_COPY)
	signoff run $(ECO1_CONFIG) --only design,bench -j $(BENCH_JOBS) --out $(SIGNOFF_OUT)/eco1_bench

eco1-coverage: $(ECO1_COPY)
	signoff run $(ECO1_CONFIG) --only coverage -j $(COVERAGE_JOBS) --out $(SIGNOFF_OUT)/eco1_coverage

eco1-mutants: $(ECO1_COPY)
	signoff run $(ECO1_CONFIG) --only mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/eco1_mutants

# The three checks of the patched copy in one sign-off run
eco1-function: $(ECO1_COPY)
	signoff run $(ECO1_CONFIG) --only design,bench,coverage,mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/eco1_function

model:
	$(MAKE) -C model model BUILD=$(abspath build/model)

model-faults:
	$(MAKE) -C model faults BUILD=$(abspath build/model)

# LAYOUT CHECKS BEFORE ROUTING
EARLY_JOBS ?= 4

early: $(FLOW_BUILD)/place/$(DESIGN_TOP).def
	signoff run $(CONFIG) --early $< -j $(EARLY_JOBS) --out $(SIGNOFF_OUT)/early

# PROJECT CHECKS OF RELEASE 1.1
# The measurements, the scan shift, the four-state reset check and the hold record on release 1.1's own
# layout, and the reset cone check on its patched RTL. Release 1.0's RTL fails the cone check (its mem
# reset reaches the write side of the mem-to-core FIFOs), so that check runs on release 1.1 alone.
ECO1_CHECKS_DIR := $(ECO1_BUILD)/checks

eco1-checks: flow-eco1
	status=0; \
	for target in measure scan-shift reset-x reset-cones; do \
	  $(ECO1_MAKE) $$target CHECKS_DIR=$(ECO1_CHECKS_DIR) RESET_CONES_RTL=$(ECO1_BUILD)/rtl || status=1; \
	done; \
	exit $$status

eco1-reset-cones: $(ECO1_COPY)
	$(MAKE) --no-print-directory reset-cones RESET_CONES_RTL=$(ECO1_BUILD)/rtl CHECKS_DIR=$(ECO1_CHECKS_DIR)

# The hold record of release 1.1 needs its sign-off run's report folder.
eco1-hold-record:
	$(ECO1_MAKE) hold-record HOLD_SIGNOFF=$(SIGNOFF_OUT)/rbm_eco1 HOLD_TABLES=$(ECO1_BUILD)/hold_record/tables.rst \
	  HOLD_PICTURE=$(ECO1_BUILD)/hold_record/cells.png

# So do the currents of its bumps, which land in $(ECO1_BUILD)/measure/bumps.txt.
eco1-bumps:
	$(ECO1_MAKE) measure-bumps BUMP_SIGNOFF=$(SIGNOFF_OUT)/rbm_eco1

# LAYOUT PICTURE OF RELEASE 1.1
ECO1_PICTURE := $(ECO1_BUILD)/place/$(DESIGN_TOP).png

eco1-picture: flow-eco1
	$(ECO1_MAKE) $(ECO1_PICTURE)
	cp $(ECO1_PICTURE) doc/layout_eco1.png

# WHOLE SIGN-OFF
# Release 1.0 from a clean checkout to GDS with its own checks and sign-off run, then release 1.1 to GDS
# with the same checks, the views and its own sign-off run. Release 1.0's sign-off run goes on beside
# release 1.1's layout and checks; the two sign-off runs never overlap. A miss of one step does not
# stop the others. SIGNOFF_FLAGS goes to release 1.1's run: --release for the release bars, or --record, in a
# run of its own, to renew its rows of runs/signoff.csv. Release 1.0's run takes only --record, since its
# mutant bar stays open.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
RELEASE_SIGNOFF_FLAGS ?= $(filter --record,$(SIGNOFF_FLAGS))

signoff: flow-eco flow-eco1
	status=0; \
	for target in measure scan-shift reset-x; do $(MAKE) --no-print-directory $$target || status=1; done; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(CONFIG) $(RELEASE_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rbm > $(SIGNOFF_OUT)/rbm.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(ECO1_MAKE) $(ECO1_PICTURE) || status=1; \
	$(MAKE) --no-print-directory pin-order PIN_ORDER=$(ECO1_BUILD)/pin_order.csv || status=1; \
	cmp doc/pin_order.csv $(ECO1_BUILD)/pin_order.csv || { echo "release 1.1 changed the pin order"; status=1; }; \
	wait $$release || status=1; \
	tail -1 $(SIGNOFF_OUT)/rbm.log; \
	$(MAKE) --no-print-directory hold-record HOLD_TABLES=$(FLOW_BUILD)/hold_record/tables.rst \
	  HOLD_PICTURE=$(FLOW_BUILD)/hold_record/cells.png || status=1; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rbm_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-hold-record || status=1; \
	$(MAKE) --no-print-directory eco1-bumps || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: bench mutants coverage function eco1-copy eco1-bench eco1-coverage eco1-mutants eco1-function model \
  model-faults early eco1-checks eco1-reset-cones eco1-hold-record eco1-bumps eco1-picture signoff ci
