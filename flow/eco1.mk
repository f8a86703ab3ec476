# FIRST FUNCTIONAL ECO
# Release 1.0 stays as built under build/flow. The change of eco/eco1 is applied to a copy of rtl/ and tb/,
# synthesized there with the flow's own recipe, and brought into release 1.0's routed database by a stage
# of its own.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_BUILD := build/eco1
ECO1_LAYOUT := $(ECO1_BUILD)/layout
ECO1_CONES := $(ECO1_BUILD)/cones
RELEASE_BUILD := build/flow
ECO1_START := $(RELEASE_BUILD)/eco/$(DESIGN_TOP).odb
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(DESIGN_TOP).v

include tools/compare.mk

# Synthesis and the GDS stream run in a second make with FLOW_BUILD on the ECO's folder, so that the flow's
# own recipes, settings and content keys serve unchanged.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) ECO1_INNER=1
ECO1_RTL = $(ECO1_BUILD)/rtl/rbm_pkg.sv $(filter-out %/rbm_pkg.sv,$(shell ls $(ECO1_BUILD)/rtl/*.sv))

ifndef ECO1_INNER

# PATCHED COPY
# A missing patch stops make at the hash, and a patch that does not apply exactly stops it at patch.
$(ECO1_BUILD)/sources.sha: FORCE $(ECO1_PATCHES)
	$(call inputs_hash,$@,$(shell find rtl tb -type f | sort) $(ECO1_PATCHES),)

$(ECO1_BUILD)/patched: $(ECO1_BUILD)/sources.sha
	@echo "flow: patched copy of rtl and tb"
	@rm -rf $@ $(ECO1_BUILD)/rtl $(ECO1_BUILD)/tb
	@cp -r rtl tb $(ECO1_BUILD)/
	@for patch in $(abspath $(ECO1_PATCHES)); do \
	  (cd $(ECO1_BUILD) && patch -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch) || exit 1; \
	done
	@touch $@

# SYNTHESIS
eco1-synth: $(ECO1_BUILD)/patched
	@$(ECO1_MAKE) DESIGN_INCLUDE=$(ECO1_BUILD)/rtl DESIGN_RTL="$(ECO1_RTL)" flow-synth

$(ECO1_SYNTH): eco1-synth ;

# CHANGED CONES
# The cone script compares the endpoints' fan-in between release 1.0's netlist and the patched one, and the
# equivalence checker lists the endpoints that differ. The script takes both, stops where they disagree on a
# difference that it proved, and lists the gates that the routed database lacks to build the new fan-in.
$(ECO1_CONES)/inputs.sha: FORCE $(ECO1_SYNTH)
	$(call inputs_hash,$@,$(RELEASE_BUILD)/synth/$(DESIGN_TOP).v $(RELEASE_BUILD)/eco/$(DESIGN_TOP).v $(ECO1_SYNTH) flow/eco_cones.py tools/compare_netlists.py tools/compare.mk,$(SYNTH_LIBS))

$(ECO1_CONES)/differences.txt: $(ECO1_CONES)/inputs.sha
	@echo "flow: netlists compared"
	@$(COMPARE_DIFFERENCES) --golden $(RELEASE_BUILD)/synth/$(DESIGN_TOP).v --candidate $(ECO1_SYNTH) \
	  --work $(ECO1_BUILD)/compare --out $@ > $(ECO1_CONES)/compare.log 2>&1 \
	  || (tail -20 $(ECO1_CONES)/compare.log; rm -f $@; exit 1)
	@tail -1 $(ECO1_CONES)/compare.log

$(ECO1_CONES)/plan.tsv: $(ECO1_CONES)/differences.txt
	@echo "flow: changed cones"
	@python3 flow/eco_cones.py --released $(RELEASE_BUILD)/synth/$(DESIGN_TOP).v --patched $(ECO1_SYNTH) \
	  --layout $(RELEASE_BUILD)/eco/$(DESIGN_TOP).v --libs $(SYNTH_LIBS) --differences $< --out $(ECO1_CONES) \
	  > $(ECO1_CONES)/cones.log 2>&1 || (tail -20 $(ECO1_CONES)/cones.log; exit 1)
	@grep -h '^cones:' $(ECO1_CONES)/cones.log || true

# LAYOUT
$(ECO1_LAYOUT)/inputs.sha: FORCE $(ECO1_CONES)/plan.tsv
	$(call inputs_hash,$@,$(ECO1_START) $(ECO1_CONES)/plan.tsv $(RELEASE_BUILD)/clock/reports/chains.tsv flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/eco1.tcl flow/eco1.mk $(PNR_HOOKS),$(FLOW_ENV))

$(ECO1_LAYOUT)/$(DESIGN_TOP).odb: $(ECO1_LAYOUT)/inputs.sha
	@mkdir -p $(ECO1_LAYOUT)/reports
	@echo "flow: eco1"
	@$(FLOW_ENV) FLOW_STAGE=eco1 FLOW_IN=$(ECO1_START) FLOW_OUT=$@ FLOW_REPORTS=$(ECO1_LAYOUT)/reports \
	  ECO_PLAN=$(ECO1_CONES)/plan.tsv ECO_CHAINS=$(RELEASE_BUILD)/clock/reports/chains.tsv $(PNR) flow/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 \
	  || (tail -40 $(ECO1_LAYOUT)/eco1.log; exit 1)
	@grep -h '^flow:' $(ECO1_LAYOUT)/eco1.log || true

$(ECO1_LAYOUT)/$(DESIGN_TOP).def $(ECO1_LAYOUT)/$(DESIGN_TOP).v: $(ECO1_LAYOUT)/$(DESIGN_TOP).odb

eco1-gds: $(ECO1_LAYOUT)/$(DESIGN_TOP).def
	@$(ECO1_MAKE) $(ECO1_LAYOUT)/$(DESIGN_TOP).gds

# EQUIVALENCE
# The ECO's netlist against the patched synthesized netlist, with scan held off.
eco1-equiv: $(ECO1_LAYOUT)/$(DESIGN_TOP).v
	@$(COMPARE_EQUAL) --golden $(ECO1_SYNTH) --candidate $< --work $(ECO1_BUILD)/equiv \
	  --out $(ECO1_BUILD)/equiv/differences.txt > $(ECO1_BUILD)/equiv.log 2>&1; \
	  status=$$?; tail -1 $(ECO1_BUILD)/equiv.log; exit $$status

# TARGETS
flow-eco1: eco1-gds

.PHONY: eco1-synth eco1-gds eco1-equiv flow-eco1

endif
