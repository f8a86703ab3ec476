source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
set_propagated_clock [all_clocks]

# PARASITICS
# The round starts from the routed layout's own extraction, so repair sees what sign-off will see.
set_extraction_rules_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
extract_parasitics -for_timing

# REPAIR
# Only new and resized cells move: every other cell is locked through the legalizer.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 3
repair_timing -setup -setup_margin 3
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 0
# Each Vt has its own implant, so fillers come in both flavours.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# REPORTS
extract_parasitics -for_timing
report_worst_slack -max > $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt
set file [open $reports/summary.txt]
foreach line [split [string trim [read $file]] "\n"] {
  flow_note $line
}
close $file

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
