source flow/setup.tcl
source flow/scan.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# Trunks route on M5 and above, whose resistance is about a third of the kit's default estimate for clocks.
set_wire_rc -clock -layer M5

# CLOCK MUXES
# Placement leaves each clock mux beside the south pins, far from most of its registers. Every mux moves to
# the centroid of the registers that its functional clock reaches, so that each tree grows from its middle.
foreach clock {core_clk mem_clk apb_clk} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set root ""
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [instance_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    if {$root eq "" && [$inst findITerm CLK] ne "NULL"} {
      set root [clock_root_net [[$inst findITerm CLK] getNet]]
    }
  }
  set mux ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "" || ![string match AO22* [[$mux getMaster] getName]]} {
    error "clock: $clock has no clock mux at the root of its tree"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  flow_note [format "%s mux %s at %.1f %.1f um, %d registers" $clock [$mux getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from the flops. Their clock pins
# leave the net for the build and get a buffer of their own afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set peers {}
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[string match SDFH* [[[$other getInst] getMaster] getName]] && [[$other getMTerm] getName] eq "CLK"} {
        lappend peers [$other getInst]
      }
    }
    lappend iterms $iterm
  }
  if {![llength $peers]} {
    error "clock: no flop shares the clock of [$inst getName]"
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  lappend macro_pins [list $inst $iterms $peers]
}

# TREES
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 40 -apply_ndr half

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer beside its clock pins, fed from the branch above the leaf of its nearest flop, at
# least 30 ps ahead of the mean register arrival at the slow corner. The SRAM then samples its inputs
# early, which covers most of their 50 ps hold, and its read data gains the same time for setup.
# Each SRAM clock pin loads 25 fF, so the buffer is the largest of the tree.
estimate_parasitics -placement
set sram_lead 30.0
set buffer_delay 30.0
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $macro_pins {
  lassign $entry inst iterms peers
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach peer $peers {
    lassign [instance_xy $peer] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }

  set mean_arrival 0.0
  set sinks 0
  foreach peer $peers {
    set mean_arrival [expr {$mean_arrival + [get_property [get_pins [$peer getName]/CLK] arrival_max_rise]}]
    incr sinks
  }
  set target [expr {$mean_arrival / $sinks - $sram_lead - $buffer_delay}]

  set net [[$nearest findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set parent [clock_parent_net $net]
    if {$arrival <= $target || $parent eq "" || $parent eq "NULL"} break
    set net $parent
  }

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  flow_note [format "%s clocked from %s (%.0f ps, target %.0f ps)" [$inst getName] [$net getName] $arrival $target]
  incr index
}

# SCAN CHAINS
set chains_in [file join [file dirname $::env(FLOW_IN)] reports chains.tsv]
flow_note "scan chains restitched in tree order, [restitch_by_clock_tree $chains_in $reports/chains.tsv] dead buffers removed"
detailed_placement

# PORT BUDGETS
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Hold is judged again on global routes and on extracted wires, so only a small margin is kept here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 3
flow_note "port buffers put back: [buffer_open_ports]"
detailed_placement
check_placement -verbose
flow_note "ports buffered: [check_port_buffers]"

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
