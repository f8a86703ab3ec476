source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The round starts from the routed layout's own extraction, so repair sees what sign-off will see.
extract_for_timing $::env(FLOW_PLATFORM)/rcx_patterns.rules
report_worst_slack -max > $reports/before.txt
report_worst_slack -min >> $reports/before.txt

# REPAIR
# Only new and resized cells move: every other cell is locked through the legalizer. Each cell's master and
# place are kept, so that the nets of every cell that changed can be routed again.
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
# Sign-off, one corner at a time, finds shift hold at the ports worse than this session does, so the margin
# is a setting of the flow.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin 3
flow_note "port buffers put back: [buffer_open_ports]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# INCREMENTAL ROUTE
# Wires of every net on a new, resized or moved cell are removed and routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
flow_note "eco: $changed cells new or changed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 0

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
check_placement
flow_note "ports buffered: [check_port_buffers]"

# DATABASE AND REPORTS
write_routed $reports
