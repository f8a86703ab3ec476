source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
set_propagated_clock [all_clocks]

# REGISTER FILE PIN STRIPS
# The register files leave M4 open for 0.1 um inside their pin edge, and their supply bars start 0.048 um in.
# A via dropped from M5 within that strip puts its M4 enclosure against the bars, so M5 is blocked there and
# every pin is reached from the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip_inner [expr {round(0.1 * $dbu)}]
set strip_outer [expr {round(0.024 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x_lo [expr {[$box xMin] + $strip_outer}]
    set x_hi [expr {[$box xMin] + $strip_inner}]
  } else {
    set x_lo [expr {[$box xMax] - $strip_inner}]
    set x_hi [expr {[$box xMax] - $strip_outer}]
  }
  odb::dbObstruction_create $block $m5 $x_lo [$box yMin] $x_hi [$box yMax]
}

# GLOBAL ROUTE
# The pin channels and their mouths crowd first: lower layers keep more room in hand.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
# Hold is only mended where it misses: a margin here padded about 1,100 ends that already met, and the
# ECO stage repairs hold again on extracted wires.
repair_timing -hold -hold_margin 0
flow_note "port buffers put back: [buffer_open_ports]"
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 0
check_placement
check_wiring

# FILL
# Each Vt has its own implant, so fillers come in both flavours.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# DATABASE AND REPORTS
write_routed $reports
