# RELEASE 1.1
# Release 1.0 stays as built under build/flow. The change of eco/eco1 is applied to a copy of rtl/ and tb/,
# and the copy is laid out by a whole run of the flow, with its own recipes, settings and frozen outline, in
# build/eco1. The stage that brought the first form of the change into release 1.0's routed database
# (flow/eco1.tcl with flow/eco_cones.py) is kept in the tree but is no longer part of the build.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_BUILD := build/eco1
ECO1_LAYOUT := $(ECO1_BUILD)/eco
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(DESIGN_TOP).v

# Every step of release 1.1 runs in a second make with FLOW_BUILD and the RTL on the copy, so that the flow's
# recipes, checks and content keys serve unchanged.
ECO1_RTL = $(ECO1_BUILD)/rtl/rbm_pkg.sv $(filter-out %/rbm_pkg.sv,$(sort $(wildcard $(ECO1_BUILD)/rtl/*.sv)))
# Sign-off found shift hold at apb_paddr[7] 5.4 ps worse than the flow's own timing on release 1.1 (run R2,
# which missed it by 0.3 ps), so its last repair keeps a hold margin of 8 ps.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) ECO1_INNER=1 DESIGN_INCLUDE=$(ECO1_BUILD)/rtl \
  DESIGN_RTL="$(ECO1_RTL)" ECO_HOLD_MARGIN=8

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

# LAYOUT
eco1-synth: $(ECO1_BUILD)/patched
	@$(ECO1_MAKE) flow-synth

flow-eco1: $(ECO1_BUILD)/patched
	@$(ECO1_MAKE) flow-eco

# EQUIVALENCE
# The last netlist of release 1.1 against its patched RTL, as the flow proves release 1.0's.
eco1-equiv: $(ECO1_BUILD)/patched
	@$(ECO1_MAKE) equiv

.PHONY: eco1-synth eco1-equiv flow-eco1

endif
