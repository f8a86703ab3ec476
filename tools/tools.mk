# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 8

# SYNTHESIS
SYNTH_EFFORT ?= high
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_REFERENCE := $(SYNTH_DIR)/reference.v
SYNTH_LIBS := $(LIBS_SLOW) $(MACRO_LIBS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/reports
	@echo "flow: synthesis"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(DESIGN_RTL)" SYNTH_INCLUDE=$(DESIGN_INCLUDE) \
	SYNTH_SDC="$(FLOW_SDC)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

# The reference for equivalence: the RTL as word-level cells, without the scan outputs that layout drives.
$(SYNTH_REFERENCE): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) -I $(DESIGN_INCLUDE) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(SYNTH_DIR)/reference.findings -o $@ $(DESIGN_RTL) > $(SYNTH_DIR)/reference.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/reference.log; exit 1)

# LAYOUT
# Every router session reads the hooks, which hold the steps that use the router's own commands.
PNR_HOOKS := tools/hooks.tcl
PNR := PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -threads $(TOOL_THREADS)

# EQUIVALENCE
# The last netlist of the layout against the RTL, in functional mode (scan_en and scan_mode at 0). The checker
# refuses paths through links, so it runs in the real build folder.
EQUIV_NETLIST ?= $(FLOW_BUILD)/place/$(DESIGN_TOP).v
EQUIV_WALL ?= 1800

equiv: $(EQUIV_NETLIST) $(SYNTH_REFERENCE)
	python3 tools/equiv.py --top $(DESIGN_TOP) --reference $(SYNTH_REFERENCE) --netlist $(EQUIV_NETLIST) \
	  --stages $(SYNTH_DIR)/stages --libs $(SYNTH_LIBS) --clocks core_clk mem_clk apb_clk scan_clk \
	  --work $(FLOW_BUILD)/equiv --threads $(TOOL_THREADS) --wall $(EQUIV_WALL) > $(FLOW_BUILD)/equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(FLOW_BUILD)/equiv.log || tail -20 $(FLOW_BUILD)/equiv.log; exit $$status

# SIMULATION
SIM := $(SIM_TOOL) sim
SIM_VERILATE := $(SIM_TOOL) verilate

.PHONY: equiv
