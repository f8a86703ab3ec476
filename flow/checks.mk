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

# RESET CONES
# No reset synchronizer output may reach the data or enable input of a flop on the write side of a FIFO from
# the mem domain to the core domain. Yosys elaborates and flattens the RTL of RESET_CONES_RTL, which can also
# be release 1.1's patched copy (make eco1-copy reset-cones RESET_CONES_RTL=build/eco1/rtl).
RESET_CONES_RTL ?= rtl
reset_cones = python3 -B scripts/check_reset_cones.py --rtl $(1) --top $(DESIGN_TOP) --libs $(LIBS_SLOW) $(MACRO_LIBS) \
  --work $(2) $(3)

reset-cones:
	@$(call reset_cones,$(RESET_CONES_RTL),$(CHECKS_DIR)/reset_cones)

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

# The cone check must refuse a design in which it finds no FIFO of the named module, none in the named
# direction or no synchronizer, and a top that Yosys cannot elaborate.
reset-cones-bad:
	$(call refuse,reset_cones_no_fifo,$(call reset_cones,rtl,$(CHECKS_DIR)/bad/reset_cones_no_fifo,--fifo-module absent_fifo), \
	  "no instance of module absent_fifo","no instance of module reset_sync")
	$(call refuse,reset_cones_direction,$(call reset_cones,rtl,$(CHECKS_DIR)/bad/reset_cones_direction,--from-clock apb_clk), \
	  "no async_fifo instance writes from apb_clk","no instance of module")
	$(call refuse,reset_cones_no_sync,$(call reset_cones,rtl,$(CHECKS_DIR)/bad/reset_cones_no_sync,--sync-module absent_sync), \
	  "no instance of module absent_sync","no instance of module async_fifo")
	$(call refuse,reset_cones_yosys,$(call reset_cones,rtl,$(CHECKS_DIR)/bad/reset_cones_yosys,--top absent_top), \
	  "Yosys ended",)

.PHONY: scan-shift reset-x reset-cones scan-shift-bad reset-x-bad reset-cones-bad
