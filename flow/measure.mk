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

# BUMP CURRENTS
# Current of every bump, summed at the edges of its pad from the current map of a sign-off run's IR check.
# It needs that run's report folder, so it runs after sign-off and stays out of measure.
BUMP_SIGNOFF ?= $(SIGNOFF_OUT)/rbm
bump_currents = python3 -B scripts/bump_currents.py --signoff $(1) --report $(2)

measure-bumps:
	@mkdir -p $(MEASURE_DIR)
	@$(call bump_currents,$(BUMP_SIGNOFF),$(MEASURE_DIR)/bumps.txt)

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
	$(call refuse,bumps_unparsed,$(call bump_currents,$(MEASURE_CASES)/bumps_unparsed,$(MEASURE_DIR)/bad/bumps_unparsed.txt), \
	  "bump_currents: .*VDD.current.csv line 4: unparsed line",)
	$(call refuse,bumps_missing,$(call bump_currents,$(MEASURE_CASES)/bumps_missing,$(MEASURE_DIR)/bad/bumps_missing.txt), \
	  "bump_currents: .*VSS.current.csv: No such file",)
	$(call refuse,bumps_no_current,$(call bump_currents,$(MEASURE_CASES)/bumps_no_current,$(MEASURE_DIR)/bad/bumps_no_current.txt), \
	  "bump_currents: no current crosses the pad edge of the VDD bump at (5.760, 104.760)",)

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

# The record must give every class to its chain in the good case, and refuse each bad report folder. The
# comparison splits the good case against itself, and refuses a stage list that misses some of its cells.
HOLD_CASE_STAGES = case=$(HOLD_CASES)/good.work/stages/case.names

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
	@{ $(call hold_stage_names,$(HOLD_CASES)/good.work,case=$(HOLD_CASES)/rbm.def) && \
	  $(call hold_compare,one,$(HOLD_CASES)/good.work,$(HOLD_CASE_STAGES),two,$(HOLD_CASES)/good.work,$(HOLD_CASE_STAGES),$(HOLD_CASES)/compare.rst); } \
	  > $(HOLD_CASES)/compare.out 2>&1 || { cat $(HOLD_CASES)/compare.out; echo "hold-compare: refused the good case"; exit 1; }
	@echo "hold-compare: good case split"
	@head -3 $(HOLD_CASES)/good.work/stages/case.names > $(HOLD_CASES)/part.names
	$(call refuse,hold_compare_stages,$(call hold_compare,one,$(HOLD_CASES)/good.work,case=$(HOLD_CASES)/part.names,two,$(HOLD_CASES)/good.work,$(HOLD_CASE_STAGES),$(HOLD_CASES)/compare_bad.rst),"5 hold cells of run one are in no stage",)

# HOLD CELLS OF TWO LAYOUTS
# The hold cells of the layout of HOLD_DIR against those of a base layout, each recorded first by
# hold-record, split by class, place, clock, endpoint and the stage that added them. A cell belongs to the
# first stage layout, in flow order, that holds it. The stage lists are NAME=LAYOUT words.
HOLD_LABEL ?= new
HOLD_BASE_LABEL ?= base
HOLD_BASE_DIR ?=
HOLD_STAGE_LAYOUTS ?= $(foreach stage,clock route eco,$(stage)=$(FLOW_BUILD)/$(stage)/$(DESIGN_TOP).odb)
HOLD_BASE_STAGE_LAYOUTS ?=
HOLD_COMPARE ?= $(HOLD_DIR)/compare.rst

stage_name = $(firstword $(subst =, ,$(1)))
stage_layout = $(word 2,$(subst =, ,$(1)))

# $(call hold_stage_names,RECORD FOLDER,STAGE LAYOUTS)
hold_stage_names = mkdir -p $(1)/stages && $(foreach entry,$(2),rm -f $(1)/stages/$(call stage_name,$(entry)).txt && \
  $(MEASURE_ENV) MEASURE_LAYOUT=$(call stage_layout,$(entry)) MEASURE_REPORT=$(1)/stages/$(call stage_name,$(entry)).txt \
  MEASURE_TABLE=$(1)/stages/$(call stage_name,$(entry)).names MEASURE_HOLD_PATTERN='$(HOLD_CELL_PATTERN)' \
  $(PNR) scripts/hold_names.tcl > $(1)/stages/$(call stage_name,$(entry)).log 2>&1 && cat $(1)/stages/$(call stage_name,$(entry)).txt &&) true

# $(call hold_stage_arguments,RECORD FOLDER,STAGE LAYOUTS)
hold_stage_arguments = $(foreach entry,$(2),$(call stage_name,$(entry))=$(1)/stages/$(call stage_name,$(entry)).names)

# $(call hold_compare,BASE LABEL,BASE FOLDER,BASE STAGES,LABEL,FOLDER,STAGES,TABLES)
hold_compare = python3 -B scripts/hold_compare.py --run $(1) $(2) $(3) --run $(4) $(5) $(6) --near $(FLOOR_CHANNEL) \
  --tables $(7) --source "make hold-compare"

hold-compare:
	@test -n "$(HOLD_BASE_DIR)" -a -n "$(HOLD_BASE_STAGE_LAYOUTS)" \
	  || { echo "hold-compare: set HOLD_BASE_DIR and HOLD_BASE_STAGE_LAYOUTS"; exit 1; }
	@$(call hold_stage_names,$(HOLD_BASE_DIR),$(HOLD_BASE_STAGE_LAYOUTS))
	@$(call hold_stage_names,$(HOLD_DIR),$(HOLD_STAGE_LAYOUTS))
	@$(call hold_compare,$(HOLD_BASE_LABEL),$(HOLD_BASE_DIR),$(call hold_stage_arguments,$(HOLD_BASE_DIR),$(HOLD_BASE_STAGE_LAYOUTS)),$(HOLD_LABEL),$(HOLD_DIR),$(call hold_stage_arguments,$(HOLD_DIR),$(HOLD_STAGE_LAYOUTS)),$(HOLD_COMPARE))

# HOLD REPAIR TRIAL
# One stage of the flow replayed from the database that it starts from, up to its hold repair, with the
# endpoints counted by hold slack before and after. TRIAL_FIRST_MARGIN runs a repair at that margin first, and
# TRIAL_PATHS names endpoint pins, or START>END pairs of pins, whose worst hold paths are reported in full.
TRIAL_STAGE ?= route
TRIAL_IN ?= $(FLOW_BUILD)/clock/$(DESIGN_TOP).odb
TRIAL_DIR ?= $(FLOW_BUILD)/hold_trial
TRIAL_FIRST_MARGIN ?=
TRIAL_PATHS ?=

hold-trial:
	@mkdir -p $(TRIAL_DIR)/reports
	@$(FLOW_ENV) FLOW_STAGE=$(TRIAL_STAGE) FLOW_IN=$(TRIAL_IN) FLOW_OUT=$(TRIAL_DIR)/$(DESIGN_TOP).odb \
	  FLOW_REPORTS=$(TRIAL_DIR)/reports TRIAL_REPORT=$(TRIAL_DIR)/trial.tsv \
	  $(if $(TRIAL_FIRST_MARGIN),TRIAL_FIRST_MARGIN=$(TRIAL_FIRST_MARGIN)) $(if $(TRIAL_PATHS),TRIAL_PATHS='$(TRIAL_PATHS)') \
	  $(PNR) scripts/hold_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || (tail -20 $(TRIAL_DIR)/trial.log; exit 1)
	@cat $(TRIAL_DIR)/trial.tsv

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

.PHONY: layout-picture measure measure-clocks measure-hold-cells measure-slvt measure-utilization measure-bumps measure-bad \
  hold-record hold-record-bad hold-compare hold-trial
