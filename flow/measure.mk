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

# Cells added for hold, as a share of the standard-cell area of the routed layout. Hold repair names every
# cell it adds hold<N>.
HOLD_CELL_PATTERN := ^hold[0-9]+$$

measure-hold-cells: $(MEASURE_ROUTED)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/hold_cells.txt
	@$(MEASURE_ENV) MEASURE_LAYOUT=$< MEASURE_REPORT=$(MEASURE_DIR)/hold_cells.txt MEASURE_HOLD_PATTERN='$(HOLD_CELL_PATTERN)' \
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

# HOLD CLOSURE RECORD
# Hold cells of a routed layout by class and place, with the hold and gating slack of the sign-off run made
# on it. The tables and the picture are committed with the run record.
HOLD_LAYOUT ?= $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/rbm
HOLD_DIR ?= $(FLOW_BUILD)/hold_record
HOLD_TABLES ?= runs/hold_closure_tables.rst
HOLD_PICTURE ?= runs/hold_closure_cells.png
HOLD_CASES := $(HOLD_DIR)/bad

# $(call hold_record,LAYOUT,SIGN-OFF FOLDER,WORK FOLDER,TABLES,PICTURE)
hold_record = mkdir -p $(3) && rm -f $(3)/layout.tsv $(3)/layout.txt && \
  $(MEASURE_ENV) MEASURE_LAYOUT=$(1) MEASURE_REPORT=$(3)/layout.txt MEASURE_TABLE=$(3)/layout.tsv \
  $(PNR) scripts/hold_layout.tcl > $(3)/layout.log 2>&1 && \
  python3 -B scripts/hold_record.py --layout $(1) --table $(3)/layout.tsv --signoff $(2) \
  --pattern '$(HOLD_CELL_PATTERN)' --limit $(HOLD_CELL_LIMIT_PCT) --near $(FLOOR_CHANNEL) --tables $(4) \
  --picture $(5) --cells $(3)/cells.tsv --source "make hold-record"

hold-record:
	@$(call hold_record,$(HOLD_LAYOUT),$(HOLD_SIGNOFF),$(HOLD_DIR),$(HOLD_TABLES),$(HOLD_PICTURE)) \
	  || { grep -h FAIL $(HOLD_DIR)/layout.log; exit 1; }

# The record must give every class to its chain in the good case, and refuse each bad report folder.
$(HOLD_CASES)/rbm.def: tests/cases/hold_record_bad/make_cases.py
	@python3 -B $< $(dir $@)

# $(call hold_case,NAME): the record on the case layout and the report folder NAME
hold_case = $(call hold_record,$(HOLD_CASES)/rbm.def,$(HOLD_CASES)/$(1),$(HOLD_CASES)/$(1).work,$(HOLD_CASES)/$(1).rst,$(HOLD_CASES)/$(1).png)

hold-record-bad: $(HOLD_CASES)/rbm.def
	@$(call hold_case,good) > $(HOLD_CASES)/good.out 2>&1 \
	  || { cat $(HOLD_CASES)/good.out; echo "hold-record: refused the good case"; exit 1; }
	@cut -f1,6 $(HOLD_CASES)/good.work/cells.tsv | sort | diff - $(HOLD_CASES)/expected.tsv \
	  || { echo "hold-record: wrong classes in the good case"; exit 1; }
	@echo "hold-record: good case classed as expected"
	$(call refuse,hold_no_shift_hold,$(call hold_case,no_shift_hold),"no hold paths in",)
	$(call refuse,hold_unparsed_slack,$(call hold_case,unparsed_slack),"unparsed line",)
	$(call refuse,hold_other_layout,$(call hold_case,other_layout),"the sign-off report was made on another layout",)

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

.PHONY: layout-picture measure measure-clocks measure-hold-cells measure-slvt measure-utilization measure-bad \
  hold-record hold-record-bad
