source flow/setup.tcl
source flow/scan.tcl

set reports $::env(FLOW_REPORTS)
set density $::env(PLACE_DENSITY)
set seed $::env(PLACE_SEED)

# FIRST PLACEMENT
# Wire length alone, to give the chains their order by location.
global_placement -density $density -random_seed $seed -skip_routability

# SCAN CHAINS
flow_note "scan chains stitched: [stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_MEM_CHAINS) $reports/chains.tsv]"

# PORT BUFFERS
# The stitch has connected the scan ports, so every port now gets its buffer. The buffer command leaves out
# inputs under case analysis, which are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
flow_note "ports buffered by hand: [buffer_open_ports]"
global_connect

# scan_en reaches every flop and clock gate, so it gets a buffer tree.
set_max_fanout 24 [current_design]

# PLACEMENT
global_placement -timing_driven -density $density -random_seed $seed -incremental
estimate_parasitics -placement
repair_design
flow_note "port buffers put back: [buffer_open_ports]"
detailed_placement
check_placement -verbose

# CHECKS
flow_note "macros legal: [check_macros]"
flow_note "supply pins connected: [check_supplies]"
flow_note "ports buffered: [check_port_buffers]"
check_constrained $reports/constrained.txt

# REPORTS
estimate_parasitics -placement
report_clock_slacks $reports/clock_slacks.tsv
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $reports/hold_fast.txt
report_worst_slack -max > $reports/summary.txt
report_tns -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_tns -min >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt
foreach line [split [string trim [read [set file [open $reports/summary.txt]]]] "\n"] {
  flow_note $line
}
close $file

# SETTINGS
# The floorplan and scan check holds the layout and these settings to the plan.
set file [open $reports/settings.json w]
puts $file "{"
puts $file "  \"utilization\": $::env(FLOOR_UTILIZATION),"
puts $file "  \"aspect\": $::env(FLOOR_ASPECT),"
puts $file "  \"channel_um\": $::env(FLOOR_CHANNEL),"
puts $file "  \"halo_um\": $::env(FLOOR_HALO),"
puts $file "  \"scan_chains\": $::env(SCAN_CHAINS),"
puts $file "  \"signal_layers\": \[\"[join $signal_layers {", "}]\"\],"
puts $file "  \"clock_layers\": \[\"[join $clock_layers {", "}]\"\],"
puts $file "  \"lefs\": \[\"[join [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {", "}]\"\],"
puts $file "  \"chains\": \"chains.tsv\""
puts $file "}"
close $file

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
