source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# CLOCK WIRES
# Trunks route on M5 and above, whose resistance is about a third of the kit's default estimate for clocks.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the flops, which costs hold cells
# on every SRAM input. Their clock pins leave the net for the build and then join the leaf net of the
# nearest flop that shared their clock.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    set peers {}
    foreach other [$net getITerms] {
      if {[string match SDFH* [[[$other getInst] getMaster] getName]] && [[$other getMTerm] getName] eq "CLK"} {
        lappend peers [$other getInst]
      }
    }
    if {![llength $peers]} {
      error "clock: no flop shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend macro_pins [list $iterm $peers]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 40 -apply_ndr half

foreach entry $macro_pins {
  lassign $entry iterm peers
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach peer $peers {
    set box [$peer getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
}

# PORT BUDGETS
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/hold.txt
report_worst_slack -max > $reports/summary.txt
report_tns -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_tns -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt
set file [open $reports/summary.txt]
foreach line [split [string trim [read $file]] "\n"] {
  flow_note $line
}
close $file

write_db $::env(FLOW_OUT)
