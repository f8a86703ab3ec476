# DESIGN
DESIGN_TOP ?= rbm
DESIGN_INCLUDE ?= rtl
DESIGN_RTL ?= rtl/rbm_pkg.sv $(filter-out rtl/rbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_BUILD ?= build/flow

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# LVT comes first, so it sets the flops and clock buffers; SLVT is there for repair.
kit_libs = $(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SLOW := $(call kit_libs,SS)
LIBS_FAST := $(call kit_libs,FF)

# CONSTRAINTS
FLOW_SDC := constraints/rbm_environment.sdc constraints/rbm_func.sdc
LAYOUT_SDC := $(FLOW_SDC) constraints/rbm_flow.sdc

include tools/tools.mk

# FLOORPLAN
export FLOOR_UTILIZATION ?= 0.56
export FLOOR_ASPECT ?= 1.2
export FLOOR_CHANNEL ?= 10.0
export FLOOR_HALO ?= 2.0
# Frozen die in um, derived by measure-utilization from the placed scan netlist of the frozen RTL (core
# 195.264 x 162.000 um). Left empty, the floorplan derives the outline from the cells.
export FLOOR_DIE_WIDTH ?= 199.584
export FLOOR_DIE_HEIGHT ?= 166.320
export SCAN_CHAINS ?= 8
# Of those, the last three are mem chains and the rest core chains, the last core chain ending on the APB
# segment. The functional constraints time each chain's ends by this split.
export SCAN_MEM_CHAINS ?= 3

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export PLACE_SEED ?= 1

# ECO
# Hold margin of the last repair, in ps. Sign-off found shift hold at the ports up to 2 ps worse than the
# flow's own timing on release 1.0.
export ECO_HOLD_MARGIN ?= 5

FLOW_ENV = FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
  FLOW_LIBS_SLOW="$(LIBS_SLOW)" FLOW_LIBS_FAST="$(LIBS_FAST)" FLOW_MACRO_LIBS="$(MACRO_LIBS)" \
  FLOW_SDC="$(LAYOUT_SDC)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TOP=$(DESIGN_TOP) FLOW_NETLIST=$(SYNTH_NETLIST)

# Each stage reruns only when the content of its inputs changes: the hash file is rewritten only then.
define inputs_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call stage,NAME,INPUT FILES,SCRIPT)
define stage
$(FLOW_BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call inputs_hash,$$@,$(2) flow/setup.tcl flow/checks.tcl flow/$(3) flow/flow.mk $(PNR_HOOKS),$$(FLOW_ENV) $$(FLOOR_UTILIZATION) $$(FLOOR_ASPECT) $$(FLOOR_CHANNEL) $$(FLOOR_HALO) $$(FLOOR_DIE_WIDTH) $$(FLOOR_DIE_HEIGHT) $$(SCAN_CHAINS) $$(SCAN_MEM_CHAINS) $$(PLACE_DENSITY) $$(PLACE_SEED) $$(ECO_HOLD_MARGIN))

$(FLOW_BUILD)/$(1)/$(DESIGN_TOP).odb: $(FLOW_BUILD)/$(1)/inputs.sha
	@mkdir -p $(FLOW_BUILD)/$(1)/reports
	@echo "flow: $(1)"
	@$$(FLOW_ENV) FLOW_STAGE=$(1) FLOW_IN=$(FLOW_BUILD)/$(4)/$(DESIGN_TOP).odb FLOW_OUT=$$@ FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports \
	  $$(PNR) flow/$(3) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/$(1).log; exit 1)
	@grep -h '^flow:' $(FLOW_BUILD)/$(1)/$(1).log || true
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call inputs_hash,$@,$(DESIGN_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_EFFORT))

$(eval $(call stage,floorplan,$(SYNTH_NETLIST) $(LAYOUT_SDC) flow/scan.tcl flow/pins.tcl,floorplan.tcl,synth))
$(eval $(call stage,power,$(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb,power.tcl,floorplan))
$(eval $(call stage,place,$(FLOW_BUILD)/power/$(DESIGN_TOP).odb flow/scan.tcl,place.tcl,power))
$(eval $(call stage,clock,$(FLOW_BUILD)/place/$(DESIGN_TOP).odb,clock.tcl,place))
$(eval $(call stage,route,$(FLOW_BUILD)/clock/$(DESIGN_TOP).odb,route.tcl,clock))
$(eval $(call stage,eco,$(FLOW_BUILD)/route/$(DESIGN_TOP).odb,eco.tcl,route))

$(FLOW_BUILD)/place/$(DESIGN_TOP).v $(FLOW_BUILD)/place/$(DESIGN_TOP).def: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
$(FLOW_BUILD)/route/$(DESIGN_TOP).def: $(FLOW_BUILD)/route/$(DESIGN_TOP).odb
$(FLOW_BUILD)/eco/$(DESIGN_TOP).def: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb

# GDS
# KLayout streams the routed DEF with the kit's cell layouts. The kit has no layout for its SRAM macros, so
# they stay empty cells.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY := fake.*

.PRECIOUS: $(FLOW_BUILD)/%/stream.sha
$(FLOW_BUILD)/%/stream.sha: FORCE
	$(call inputs_hash,$@,flow/stream.py $(CELL_GDS),$(GDS_EMPTY))

$(FLOW_BUILD)/%/$(DESIGN_TOP).gds: $(FLOW_BUILD)/%/$(DESIGN_TOP).def $(FLOW_BUILD)/%/stream.sha
	@echo "flow: gds of $*"
	@klayout -zz -rd def=$< -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd empty='$(GDS_EMPTY)' \
	  -r flow/stream.py > $(FLOW_BUILD)/$*/stream.log 2>&1 || (tail -5 $(FLOW_BUILD)/$*/stream.log; rm -f $@; exit 1)

# TARGETS
flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb
flow-power: $(FLOW_BUILD)/power/$(DESIGN_TOP).odb
flow-place: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
flow-clock: $(FLOW_BUILD)/clock/$(DESIGN_TOP).odb
flow-route: $(FLOW_BUILD)/route/$(DESIGN_TOP).odb
flow-eco: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb $(FLOW_BUILD)/eco/$(DESIGN_TOP).gds

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place/$(DESIGN_TOP).def --settings $(FLOW_BUILD)/place/reports/settings.json

# The check must refuse a layout that breaks the plan.
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/rbm.def \
	  --settings tests/cases/floorplan_bad/settings.json > $(FLOW_BUILD)/floorplan_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/floorplan_bad.log; echo "check_floorplan passed a bad layout"; exit 1; \
	else tail -1 $(FLOW_BUILD)/floorplan_bad.log; fi

# LAYOUT CHECKS ON BAD INPUTS
# Every check of the flow must stop on its small bad case, with its own message, and pass the good one.
FLOW_CASES := tests/cases/flow_bad
FLOW_CASE_LOGS := $(FLOW_BUILD)/flow_bad

# $(call flow_case,NAME,CHECK,DEF,SDC,pass|fail,MESSAGE)
define flow_case
	@mkdir -p $(FLOW_CASE_LOGS)
	@$(FLOW_ENV) CASE_CHECK=$(2) CASE_DEF=$(FLOW_CASES)/$(3) CASE_SDC="$(addprefix $(FLOW_CASES)/,$(4))" \
	  CASE_REPORT=$(FLOW_CASE_LOGS)/$(1).txt $(PNR) flow/check_case.tcl > $(FLOW_CASE_LOGS)/$(1).log 2>&1; status=$$?; \
	if [ $(5) = pass ] && [ $$status -ne 0 ]; then tail -5 $(FLOW_CASE_LOGS)/$(1).log; echo "$(1): the check refused a good case"; exit 1; \
	elif [ $(5) = fail ] && [ $$status -eq 0 ]; then echo "$(1): the check passed a bad case"; exit 1; \
	elif [ $(5) = fail ] && ! grep -q 'check: $(6)' $(FLOW_CASE_LOGS)/$(1).log; then \
	  tail -5 $(FLOW_CASE_LOGS)/$(1).log; echo "$(1): failed for another reason"; exit 1; fi; \
	echo "$(1): $(5)ed as it must: $$(grep -h -m1 'check: ' $(FLOW_CASE_LOGS)/$(1).log | cut -c1-160)"
endef

check-flow-bad:
	$(call flow_case,good_constraints,constraints,logic.def,good.sdc,pass,)
	$(call flow_case,good_supplies,supplies,logic.def,,pass,)
	$(call flow_case,unmatched_constraint,constraints,logic.def,unmatched.sdc,fail,constraints that match nothing)
	$(call flow_case,open_endpoint,constraints,logic.def,open_endpoint.sdc,fail,unconstrained endpoints)
	$(call flow_case,illegal_macros,macros,illegal_macros.def,,fail,illegal macros)
	$(call flow_case,open_supply,supplies,open_supply.def,,fail,unconnected supply pins)
	$(call flow_case,good_ports,ports,buffered_ports.def,good.sdc,pass,)
	$(call flow_case,open_port,ports,logic.def,good.sdc,fail,ports with no buffer of their own)

.PHONY: FORCE check-flow-bad flow-synth flow-floorplan flow-power flow-place flow-clock flow-route flow-eco check-floorplan check-floorplan-bad
FORCE:
