# MEASUREMENTS
# Targets of the specification that the sign-off command does not measure, each a short script run in the
# router on the layout. Every report lands in $(MEASURE_DIR) and each target fails on a miss.
MEASURE_DIR := $(FLOW_BUILD)/measure
MEASURE_ROUTED ?= $(FLOW_BUILD)/eco/$(DESIGN_TOP).def
MEASURE_PLACED ?= $(FLOW_BUILD)/place/$(DESIGN_TOP).def
MEASURE_CASES := tests/cases/measure_bad

MEASURE_ENV = MEASURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" MEASURE_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
  MEASURE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# Limits of the specification
SKEW_LIMIT_PS := 80
INSERTION_LIMIT_PS := 350
HOLD_CELL_LIMIT_PCT := 8
SLVT_LIMIT_PCT := 32
UTILIZATION_PCT := 56
UTILIZATION_TOLERANCE_PCT := 2

# $(call clock_run,LAYOUT,MODE,CORNER,LIBS,SDC,REPORT)
clock_run = $(MEASURE_ENV) MEASURE_LAYOUT=$(1) MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_LIBS="$(4)" \
  MEASURE_SDC="$(5)" MEASURE_REPORT=$(6) MEASURE_SKEW_LIMIT=$(SKEW_LIMIT_PS) \
  MEASURE_INSERTION_LIMIT=$(INSERTION_LIMIT_PS) $(PNR) scripts/clock_tree.tcl

FUNC_SDC := constraints/rbm_environment.sdc constraints/rbm_func.sdc
SHIFT_SDC := constraints/rbm_environment.sdc constraints/rbm_shift.sdc

# Skew and insertion delay of the core and mem trees, in both modes at both corners
measure-clocks: $(MEASURE_ROUTED)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/clocks.txt
	@status=0; \
	for run in "func slow" "func fast" "shift slow" "shift fast"; do \
	  set -- $$run; \
	  libs="$(LIBS_SLOW) $(MACRO_LIBS)"; [ $$2 = fast ] && libs="$(LIBS_FAST) $(MACRO_LIBS)"; \
	  sdc="$(FUNC_SDC)"; [ $$1 = shift ] && sdc="$(SHIFT_SDC)"; \
	  $(call clock_run,$<,$$1,$$2,$$libs,$$sdc,$(MEASURE_DIR)/clocks.txt) > $(MEASURE_DIR)/clocks_$$1_$$2.log 2>&1 || status=1; \
	done; cat $(MEASURE_DIR)/clocks.txt; exit $$status

# Cells added for hold, as a share of the standard-cell area of the routed layout
measure-hold-cells: $(MEASURE_ROUTED)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/hold_cells.txt
	@$(MEASURE_ENV) MEASURE_LAYOUT=$< MEASURE_REPORT=$(MEASURE_DIR)/hold_cells.txt MEASURE_HOLD_PATTERN='^hold[0-9]+$$' \
	  MEASURE_HOLD_LIMIT=$(HOLD_CELL_LIMIT_PCT) $(PNR) scripts/hold_cells.tcl > $(MEASURE_DIR)/hold_cells.log 2>&1; \
	  status=$$?; cat $(MEASURE_DIR)/hold_cells.txt; exit $$status

# SLVT share of the cells of the routed layout
measure-slvt: $(MEASURE_ROUTED)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/slvt.txt
	@$(MEASURE_ENV) MEASURE_LAYOUT=$< MEASURE_REPORT=$(MEASURE_DIR)/slvt.txt MEASURE_SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
	  $(PNR) scripts/slvt_share.tcl > $(MEASURE_DIR)/slvt.log 2>&1; status=$$?; cat $(MEASURE_DIR)/slvt.txt; exit $$status

# Utilization of the placed layout, before the tree, against the floorplan's target
measure-utilization: $(MEASURE_PLACED)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/utilization.txt
	@$(MEASURE_ENV) MEASURE_LAYOUT=$< MEASURE_REPORT=$(MEASURE_DIR)/utilization.txt MEASURE_UTILIZATION=$(UTILIZATION_PCT) \
	  MEASURE_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) MEASURE_ASPECT=$(FLOOR_ASPECT) $(PNR) scripts/utilization.tcl > $(MEASURE_DIR)/utilization.log 2>&1; \
	  status=$$?; cat $(MEASURE_DIR)/utilization.txt; exit $$status

measure: measure-clocks measure-hold-cells measure-slvt measure-utilization

# Each measurement must refuse its bad layout, and say why in its report.
MEASURE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) MEASURE_DIR=$(MEASURE_DIR)/bad

# $(call refuse_layout,TARGET,REPORT,SETTINGS)
define refuse_layout
	@if $(MEASURE_MAKE) $(1) $(3) > $(MEASURE_DIR)/bad/$(1).out 2>&1; then \
	  echo "$(1) passed a bad layout"; exit 1; \
	elif ! grep -h FAIL $(MEASURE_DIR)/bad/$(2); then \
	  tail -5 $(MEASURE_DIR)/bad/$(1).out; echo "$(1) did not run"; exit 1; fi
endef

measure-bad:
	@mkdir -p $(MEASURE_DIR)/bad
	$(call refuse_layout,measure-clocks,clocks.txt,MEASURE_ROUTED=$(MEASURE_CASES)/skewed_tree.def \
	  FUNC_SDC=$(MEASURE_CASES)/func.sdc SHIFT_SDC=$(MEASURE_CASES)/shift.sdc)
	$(call refuse_layout,measure-hold-cells,hold_cells.txt,MEASURE_ROUTED=$(MEASURE_CASES)/hold_heavy.def)
	$(call refuse_layout,measure-slvt,slvt.txt,MEASURE_ROUTED=$(MEASURE_CASES)/slvt_heavy.def)
	$(call refuse_layout,measure-utilization,utilization.txt,MEASURE_PLACED=$(MEASURE_CASES)/sparse.def)

# LAYOUT PICTURE
# The router draws none, so OpenROAD's viewer renders the placed DEF off screen.
PICTURE := $(FLOW_BUILD)/place/$(DESIGN_TOP).png
PICTURE_WIDTH := 640

# The viewer leaves out cells under about a pixel high, so the layout is drawn at 1,200 pixels and scaled
# down. The rendering has thousands of shades; 32 colours keep the file small enough for the README.
$(PICTURE): $(MEASURE_PLACED) scripts/layout_picture.tcl flow/measure.mk
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@.full.png \
	  PICTURE_WIDTH=1200 openroad -no_init -threads 1 -exit scripts/layout_picture.tcl > $(dir $@)picture.log 2>&1 \
	  || (tail -5 $(dir $@)picture.log; rm -f $@; exit 1)
	@convert $@.full.png -resize $(PICTURE_WIDTH)x -colors 32 $@ && rm $@.full.png
	@test -s $@ || (echo "no picture written"; exit 1)

layout-picture: $(PICTURE)
	cp $< doc/layout_placed.png

.PHONY: layout-picture measure measure-clocks measure-hold-cells measure-slvt measure-utilization measure-bad
