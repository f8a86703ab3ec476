# HAND-OFF VIEWS
# Written from the ECO database into $(VIEWS_DIR): GDS, abstract LEF, Liberty and SPEF at each corner, the
# netlist, the SDC of each mode and the pin placement for the top.
VIEWS_DIR ?= build/views
VIEWS_DB := $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
VIEWS_CORNERS := ss tt ff
LIBS_TYPICAL := $(call kit_libs,TT)
views_libs = $(if $(filter ss,$(1)),$(LIBS_SLOW),$(if $(filter ff,$(1)),$(LIBS_FAST),$(LIBS_TYPICAL))) $(MACRO_LIBS)

VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

# The timing views see the layout's own constraints, both modes at once, with the inputs' driving cell left
# out: the top gives its own drivers, and a driver named here would be counted into every arc from a port.
VIEWS_ENVIRONMENT := $(VIEWS_DIR)/environment.sdc
VIEWS_TIMING_SDC := $(VIEWS_ENVIRONMENT) $(filter-out constraints/rbm_environment.sdc,$(LAYOUT_SDC))
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)

$(VIEWS_ENVIRONMENT): constraints/rbm_environment.sdc
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/eco/$(DESIGN_TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_DB)
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/eco/$(DESIGN_TOP).v $@

$(VIEWS_DIR)/$(DESIGN_TOP)_pins.tcl: $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/floorplan/reports/pins.tcl $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(dir $@)
	@echo "views: abstract"
	@$(VIEWS_ENV) VIEWS_STEP=abstract $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

# $(call views_corner,CORNER)
define views_corner
$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef &: $(VIEWS_DB) $(VIEWS_TIMING_SDC) flow/views.tcl
	@echo "views: corner $(1)"
	@$$(VIEWS_ENV) VIEWS_STEP=corner VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_SDC="$(VIEWS_TIMING_SDC)" \
	  $$(PNR) flow/views.tcl > $(VIEWS_DIR)/corner_$(1).log 2>&1 || (tail -20 $(VIEWS_DIR)/corner_$(1).log; exit 1)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# $(call views_mode,MODE)
define views_mode
$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef $(MODE_SDC_$(1)) flow/views.tcl
	@echo "views: constraints of $(1)"
	@$$(VIEWS_ENV) VIEWS_STEP=mode VIEWS_MODE=$(1) VIEWS_LIBS="$(call views_libs,ss)" VIEWS_SPEF=$$< \
	  VIEWS_SDC="$(MODE_SDC_$(1))" $$(PNR) flow/views.tcl > $(VIEWS_DIR)/mode_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/mode_$(1).log; exit 1)
endef
$(foreach mode,func shift,$(eval $(call views_mode,$(mode))))

VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v _pins.tcl _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

# Every view is read back in a session of its own, and a view that is missing or unreadable fails.
views: $(VIEWS)
	@$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBS="$(call views_libs,ss)" \
	  VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef \
	  VIEWS_MODE_SDC="$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc" \
	  $(PNR) flow/views_check.tcl > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
	  grep -h '^views:' $(VIEWS_DIR)/check.log; [ $$status -eq 0 ] || tail -5 $(VIEWS_DIR)/check.log; exit $$status

.PHONY: views
