# NETLIST CHECKS
# A scan shift through every chain of the layout's netlist, and a four-state run from reset, both in the
# simulator on the kit's cell models. Reports land in $(CHECKS_DIR). Neither target builds the layout: a
# netlist or chain list that is missing fails the check.
CHECKS_DIR ?= build/checks
NETLIST_SIM ?= tools/netlist_sim.sh
export SIM_THREADS ?= 4

# The kit's models come for the R flavor only, so a run-time copy is made for L and SL.
CELL_MODELS := $(CHECKS_DIR)/models/cells.v
NETLIST_MODELS = $(CELL_MODELS) $(sort $(wildcard tb/models/*.v))

$(CELL_MODELS): scripts/cell_models.py
	@python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# The last netlist of the layout, and the chain list that goes with it. The clock stage lays the chains
# again in the order of its tree, so every netlist after it pairs with that stage's list.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/eco/$(DESIGN_TOP).v $(FLOW_BUILD)/route/$(DESIGN_TOP).v) \
  $(FLOW_BUILD)/place/$(DESIGN_TOP).v)
SCAN_CHAIN_LIST ?= $(if $(filter $(FLOW_BUILD)/place/%,$(SCAN_NETLIST)),$(FLOW_BUILD)/place/reports/chains.tsv,$(FLOW_BUILD)/clock/reports/chains.tsv)
RESET_X_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/place/$(DESIGN_TOP).v) $(SYNTH_NETLIST))

scan_shift = python3 -B scripts/scan_shift.py --netlist $(1) --chains $(2) --models $(NETLIST_MODELS) \
  --bench tests/scan_shift_tb.sv --simulator $(NETLIST_SIM) --work $(3)
reset_x = python3 -B scripts/reset_x.py --netlist $(1) --models $(NETLIST_MODELS) --bench tests/reset_x_tb.sv \
  --simulator $(NETLIST_SIM) --work $(2)

# Scan shift through every chain
scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAIN_LIST),$(CHECKS_DIR)/scan_shift)

# No control output unknown after reset
reset-x: $(CELL_MODELS)
	@$(call reset_x,$(RESET_X_NETLIST),$(CHECKS_DIR)/reset_x)

# BAD INPUTS
# Each check must refuse its bad input for the reasons that input was made for, and pass the rest of it.
# Their netlists are written at run time by the generators in tests/cases.
SCAN_SHIFT_CASES := $(CHECKS_DIR)/bad/scan_shift_case
RESET_X_CASES := $(CHECKS_DIR)/bad/reset_x_case

$(SCAN_SHIFT_CASES)/rbm.v: tests/cases/scan_shift_bad/make_cases.py tests/cases/bad_netlist.py
	@python3 -B $< $(dir $@)

$(RESET_X_CASES)/rbm.v: tests/cases/reset_x_bad/make_cases.py tests/cases/bad_netlist.py
	@python3 -B $< $(dir $@)

# $(call refuse,NAME,COMMAND,MUST_FAIL,MUST_PASS): the report must hold each line of MUST_FAIL and none of MUST_PASS.
define refuse
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(2) > $(CHECKS_DIR)/bad/$(1).out 2>&1; then \
	  cat $(CHECKS_DIR)/bad/$(1).out; echo "$(1): the check passed a bad input"; exit 1; fi; \
	for line in $(3); do \
	  grep -q "^FAIL: $$line" $(CHECKS_DIR)/bad/$(1).out || { cat $(CHECKS_DIR)/bad/$(1).out; \
	    echo "$(1): no failure for $$line"; exit 1; }; done; \
	for line in $(4); do \
	  if grep -q "^FAIL: $$line" $(CHECKS_DIR)/bad/$(1).out; then cat $(CHECKS_DIR)/bad/$(1).out; \
	    echo "$(1): a false failure for $$line"; exit 1; fi; done; \
	echo "$(1): refused as expected"; grep '^FAIL' $(CHECKS_DIR)/bad/$(1).out | sed 's/^/  /'
endef

scan-shift-bad: $(CELL_MODELS) $(SCAN_SHIFT_CASES)/rbm.v
	$(call refuse,scan_shift_chains,$(call scan_shift,$(SCAN_SHIFT_CASES)/rbm.v,$(SCAN_SHIFT_CASES)/chains.tsv,$(CHECKS_DIR)/bad/scan_shift_chains), \
	  "chain 2:" "chain 3:" "chain 5:" "chain 6:","chain 0:" "chain 1:" "chain 4:" "chain 7:")
	$(call refuse,scan_shift_missing,$(call scan_shift,$(CHECKS_DIR)/bad/absent.v,$(SCAN_SHIFT_CASES)/chains.tsv,$(CHECKS_DIR)/bad/scan_shift_missing), \
	  "missing file",)

reset-x-bad: $(CELL_MODELS) $(RESET_X_CASES)/rbm.v
	$(call refuse,reset_x_unknown,$(call reset_x,$(RESET_X_CASES)/rbm.v,$(CHECKS_DIR)/bad/reset_x_unknown), \
	  "out_gap is unknown","in_ready" "out_valid" "initialization")
	$(call refuse,reset_x_missing,$(call reset_x,$(CHECKS_DIR)/bad/absent.v,$(CHECKS_DIR)/bad/reset_x_missing), \
	  "missing file",)

.PHONY: scan-shift reset-x scan-shift-bad reset-x-bad
