# NETLIST COMPARISON
# The equivalence checker compares two netlists with registers paired by name and writes the compare points
# that differ, one a line, as the cone script names endpoints. COMPARE_EQUAL fails on any difference.
COMPARE_CLOCKS := core_clk mem_clk apb_clk scan_clk
COMPARE_WALL ?= 600
COMPARE_NETLISTS = python3 tools/compare_netlists.py --top $(DESIGN_TOP) --libs $(SYNTH_LIBS) \
  --clocks $(COMPARE_CLOCKS) --threads $(TOOL_THREADS) --wall $(COMPARE_WALL)

# A register that the patch adds has no partner, and the checker then spent its whole budget without an
# answer. Its output becomes an input of both netlists instead, so that what reads it shows as a difference.
COMPARE_DIFFERENCES = $(COMPARE_NETLISTS) --cut-new-registers

# The layout's netlist holds scan, taps and fill, which the synthesized one lacks: scan is held off and its
# outputs are left out, cells without logic are dropped, and the lockup latches, which only the layout has,
# are allowed as registers without a partner.
LAYOUT_CELLS_WITHOUT_LOGIC := TAPCELL_ASAP7_75t_L $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
COMPARE_EQUAL = $(COMPARE_NETLISTS) --hold scan_en=0 scan_mode=0 --drop-output scan_out \
  --ignore-cells $(LAYOUT_CELLS_WITHOUT_LOGIC) --free-registers --expect-equal
