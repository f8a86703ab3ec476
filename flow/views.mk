# HAND-OFF VIEWS
# Written from the ECO database into $(VIEWS_DIR): GDS, abstract LEF, Liberty and SPEF at each corner, the
# netlist, the SDC of each mode and the pin placement for the top.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
VIEWS_LAYOUT := $(basename $(VIEWS_DB))
VIEWS_CORNERS := ss tt ff
LIBS_TYPICAL := $(call kit_libs,TT)
views_libs = $(if $(filter ss,$(1)),$(LIBS_SLOW),$(if $(filter ff,$(1)),$(LIBS_FAST),$(LIBS_TYPICAL))) $(MACRO_LIBS)

VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

# Signals route on M1 to M7, which the abstract blocks over the whole die. M8 and M9 hold only the supply
# straps, which the abstract gives as the VDD and VSS pins, and blocks everywhere else.
VIEWS_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYERS := M8 M9
# The M8 and M9 obstructions stop at the kit's minimum spacing (0.04 um) from every strap, so that the top's
# V9 cuts and their landing stay legal up to the strap's edges. That slit is too narrow for any other wire.
VIEWS_PIN_CLEARANCE := 0.04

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

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_LAYOUT).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_DB)
	@mkdir -p $(dir $@)
	cp $(VIEWS_LAYOUT).v $@

$(VIEWS_DIR)/$(DESIGN_TOP)_pins.tcl: $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/floorplan/reports/pins.tcl $@

# The writer blocks every layer in use over the whole die. The script keeps that on the signal layers only
# and cuts the supply layers open around the pins.
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DB) flow/views.tcl flow/abstract_obstruction.py flow/views.mk
	@mkdir -p $(dir $@)
	@echo "views: abstract"
	@$(VIEWS_ENV) VIEWS_STEP=abstract $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)
	@python3 -B flow/abstract_obstruction.py --source $@.full --target $@ --blocked "$(VIEWS_BLOCKED_LAYERS)" \
	  --supply-layers "$(VIEWS_SUPPLY_LAYERS)" --clearance $(VIEWS_PIN_CLEARANCE) >> $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/abstract.log; rm -f $@; exit 1)
	@rm $@.full
	@grep -h '^views: abstract' $(VIEWS_DIR)/abstract.log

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

# CHECKS OF THE VIEWS
# The abstract is held to the DEF of the same database, and each corner's model to the layout's own timing at
# its ports, which a session of its own extracts and times again.
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_DEF := $(VIEWS_LAYOUT).def

check_abstract = python3 -B scripts/check_abstract.py --lef $(1) --def $(2) --macro $(3) \
  --blocked "$(VIEWS_BLOCKED_LAYERS) $(VIEWS_SUPPLY_LAYERS)" --supply-layers "$(VIEWS_SUPPLY_LAYERS)" \
  --clearance $(VIEWS_PIN_CLEARANCE)
check_timing_model = python3 -B scripts/check_timing_model.py --model $(1) --ports $(2) --cell $(3)

# $(call views_ports,CORNER)
define views_ports
$(VIEWS_CHECK_DIR)/ports_$(1).tsv: $(VIEWS_DB) $(VIEWS_TIMING_SDC) scripts/port_timing.tcl flow/checks.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views: port timing of the layout at $(1)"
	@PORTS_LIBS="$(call views_libs,$(1))" PORTS_DB=$(VIEWS_DB) PORTS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PORTS_SDC="$(VIEWS_TIMING_SDC)" PORTS_REPORT=$$@ $$(PNR) scripts/port_timing.tcl > $(VIEWS_CHECK_DIR)/ports_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK_DIR)/ports_$(1).log; rm -f $$@; exit 1)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_ports,$(corner))))

VIEWS_PORTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/ports_$(corner).tsv)

# The latency of each clock pin is measured on the layout as the models give it, from the pin to the earliest
# and latest sink of its trees without driving cell and derates, one mode a session. scan_clk drives all three
# trees in shift.
VIEWS_LATENCY_PINS := core_clk=func:core mem_clk=func:mem apb_clk=func:apb scan_clk=shift:core,mem,apb

LATENCY_SDC_func := $(VIEWS_ENVIRONMENT) $(filter-out constraints/rbm_environment.sdc,$(FUNC_SDC))
LATENCY_SDC_shift := $(VIEWS_ENVIRONMENT) $(filter-out constraints/rbm_environment.sdc,$(SHIFT_SDC))
latency_stem = $(VIEWS_CHECK_DIR)/latency_$(1)_$(2)

# $(call views_latency,MODE,CORNER)
define views_latency
$(call latency_stem,$(1),$(2)).tsv: $(VIEWS_DB) $(LATENCY_SDC_$(1)) scripts/clock_tree.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views: clock latency of the layout in $(1) at $(2)"
	@rm -f $(call latency_stem,$(1),$(2)).txt
	@MEASURE_NOMINAL=1 MEASURE_TABLE=$$@.new \
	  $$(call clock_run,$(VIEWS_DB),$(1),$(2),$(call views_libs,$(2)),$(LATENCY_SDC_$(1)),$(call latency_stem,$(1),$(2)).txt) \
	  > $(call latency_stem,$(1),$(2)).log 2>&1 || (tail -20 $(call latency_stem,$(1),$(2)).log; rm -f $$@.new; exit 1)
	@mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_latency,$(mode),$(corner)))))

VIEWS_LATENCY := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(call latency_stem,$(mode),$(corner)).tsv))
check_clock_latency = python3 -B scripts/check_clock_latency.py --model $(1) --tables $(2) --cell $(3) \
  $(addprefix --pin ,$(4))

# Every view is read back in a session of its own, and a view that is missing or unreadable fails. Every
# check runs, and any one that fails fails the target.
views: $(VIEWS) $(VIEWS_PORTS) $(VIEWS_LATENCY) $(VIEWS_DEF)
	@status=0; \
	$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBS="$(call views_libs,ss)" \
	  VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef \
	  VIEWS_MODE_SDC="$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc" \
	  $(PNR) flow/views_check.tcl > $(VIEWS_DIR)/check.log 2>&1 || { tail -5 $(VIEWS_DIR)/check.log; status=1; }; \
	grep -h '^views:' $(VIEWS_DIR)/check.log; \
	$(call check_abstract,$(VIEWS_DIR)/$(DESIGN_TOP).lef,$(VIEWS_DEF),$(DESIGN_TOP)) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call check_timing_model,$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib,$(VIEWS_CHECK_DIR)/ports_$$corner.tsv,$(DESIGN_TOP)) \
	    || status=1; \
	  $(call check_clock_latency,$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib,$(call latency_stem,func,$$corner).tsv \
	    $(call latency_stem,shift,$$corner).tsv,$(DESIGN_TOP),$(VIEWS_LATENCY_PINS)) || status=1; \
	done; \
	exit $$status

# PIN ORDER
# The table of the top's pins, from the routed database, goes into the documents.
PIN_ORDER := doc/pin_order.csv

$(VIEWS_DIR)/$(DESIGN_TOP)_pin_order.csv: $(VIEWS_DB) scripts/pin_order.tcl
	@mkdir -p $(dir $@)
	@PIN_ORDER_DB=$< PIN_ORDER_TABLE=$@.new $(PNR) scripts/pin_order.tcl > $(VIEWS_DIR)/pin_order.log 2>&1 \
	  || (tail -5 $(VIEWS_DIR)/pin_order.log; rm -f $@.new; exit 1)
	@mv $@.new $@

pin-order: $(VIEWS_DIR)/$(DESIGN_TOP)_pin_order.csv
	cp $< $(PIN_ORDER)
	@grep -h '^pin_order:' $(VIEWS_DIR)/pin_order.log

# BAD VIEWS
# Each check must pass its small good case and refuse each bad one for its own reason. The cases are written
# at run time by tests/cases/views_bad/make_cases.py.
VIEWS_CASES := $(CHECKS_DIR)/bad/views

$(VIEWS_CASES)/good.lef: tests/cases/views_bad/make_cases.py
	@python3 -B $< $(dir $@)

CASE_LATENCY_PIN := clk=func:core

views-bad: $(VIEWS_CASES)/good.lef
	@$(call check_abstract,$(VIEWS_CASES)/good.lef,$(VIEWS_CASES)/block.def,block) > $(VIEWS_CASES)/good_lef.out 2>&1 \
	  || { cat $(VIEWS_CASES)/good_lef.out; echo "check_abstract refused a good abstract"; exit 1; }
	@$(call check_timing_model,$(VIEWS_CASES)/good.lib,$(VIEWS_CASES)/ports.tsv,block) > $(VIEWS_CASES)/good_lib.out 2>&1 \
	  || { cat $(VIEWS_CASES)/good_lib.out; echo "check_timing_model refused a good model"; exit 1; }
	@$(call check_clock_latency,$(VIEWS_CASES)/good.lib,$(VIEWS_CASES)/latency.tsv,block,$(CASE_LATENCY_PIN)) \
	  > $(VIEWS_CASES)/good_latency.out 2>&1 \
	  || { cat $(VIEWS_CASES)/good_latency.out; echo "check_clock_latency refused a good model"; exit 1; }
	@echo "views-bad: the three checks passed their good cases"
	$(call refuse,moved_pin,$(call check_abstract,$(VIEWS_CASES)/moved_pin.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF moved_pin.lef: pin data_out differs","LEF moved_pin.lef: pin data_in" "LEF moved_pin.lef: layer")
	$(call refuse,extra_pin,$(call check_abstract,$(VIEWS_CASES)/extra_pin.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF extra_pin.lef: pin spare of the LEF is not in the DEF","LEF extra_pin.lef: pin data")
	$(call refuse,missing_supply,$(call check_abstract,$(VIEWS_CASES)/missing_supply.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF missing_supply.lef: pin VSS of the DEF is missing" "LEF missing_supply.lef: no ground pin",)
	$(call refuse,strap_obstruction,$(call check_abstract,$(VIEWS_CASES)/strap_obstruction.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF strap_obstruction.lef: layer M9 has 1 obstructions within 0.04 um of supply pin VDD" \
	  "LEF strap_obstruction.lef: supply pin VDD is on M9" "LEF strap_obstruction.lef: layer M8 is open",)
	$(call refuse,open_gap,$(call check_abstract,$(VIEWS_CASES)/open_gap.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF open_gap.lef: layer M9 is open over 52.3776 um2 outside the obstructions and pins", \
	  "LEF open_gap.lef: layer M8" "LEF open_gap.lef: layer M9 has")
	$(call refuse,open_layer,$(call check_abstract,$(VIEWS_CASES)/open_layer.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF open_layer.lef: layer M8 is open","LEF open_layer.lef: layer M9")
	$(call refuse,pad_obstruction,$(call check_abstract,$(VIEWS_CASES)/pad_obstruction.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF pad_obstruction.lef: layer V9 carries an obstruction","LEF pad_obstruction.lef: layer M")
	$(call refuse,wrong_size,$(call check_abstract,$(VIEWS_CASES)/wrong_size.lef,$(VIEWS_CASES)/block.def,block), \
	  "LEF wrong_size.lef: macro size",)
	$(call refuse,shifted_arc,$(call check_timing_model,$(VIEWS_CASES)/shifted_arc.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty shifted_arc.lib: data_out clock-to-output late rise from clk: model","Liberty shifted_arc.lib: data_in")
	$(call refuse,shifted_check,$(call check_timing_model,$(VIEWS_CASES)/shifted_check.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty shifted_check.lib: data_in hold fall against clk: model","Liberty shifted_check.lib: data_out")
	$(call refuse,missing_port,$(call check_timing_model,$(VIEWS_CASES)/missing_port.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty missing_port.lib: data_out is missing from the model",)
	$(call refuse,missing_arc,$(call check_timing_model,$(VIEWS_CASES)/missing_arc.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty missing_arc.lib: data_in setup rise against clk: no such arc",)
	$(call refuse,unparsed_line,$(call check_timing_model,$(VIEWS_CASES)/unparsed_line.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty unparsed_line.lib: line",)
	$(call refuse,missing_model,$(call check_timing_model,$(VIEWS_CASES)/absent.lib,$(VIEWS_CASES)/ports.tsv,block), \
	  "Liberty absent.lib: .Errno 2. No such file",)
	$(call refuse,late_sink,$(call check_clock_latency,$(VIEWS_CASES)/good.lib,$(VIEWS_CASES)/late_sink.tsv,block,$(CASE_LATENCY_PIN)), \
	  "latency good.lib: clk max_clock_tree_path: model 140.00 ps, layout 150.00 ps","latency good.lib: clk min")
	$(call refuse,no_latency,$(call check_clock_latency,$(VIEWS_CASES)/no_latency.lib,$(VIEWS_CASES)/latency.tsv,block,$(CASE_LATENCY_PIN)), \
	  "latency no_latency.lib: clk: 0 min_clock_tree_path arcs" "latency no_latency.lib: clk: 0 max_clock_tree_path arcs",)
	$(call refuse,other_tree,$(call check_clock_latency,$(VIEWS_CASES)/good.lib,$(VIEWS_CASES)/other_tree.tsv,block,$(CASE_LATENCY_PIN)), \
	  "latency good.lib: clk: no measurement of the core tree in func",)
	$(call refuse,unparsed_latency,$(call check_clock_latency,$(VIEWS_CASES)/good.lib,$(VIEWS_CASES)/unparsed_latency.tsv,block,$(CASE_LATENCY_PIN)), \
	  "latency good.lib: .*unparsed_latency.tsv line 2: unparsed line",)

.PHONY: views pin-order views-bad
