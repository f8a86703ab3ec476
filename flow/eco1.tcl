source flow/setup.tcl
source flow/scan.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUDGETS
# The database is routed, so port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING BEFORE
extract_for_timing $::env(FLOW_PLATFORM)/rcx_patterns.rules
report_clock_slacks $reports/slack_before.tsv

# STATE BEFORE
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock {locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Nets of every cell that is new, resized or moved since the start, signal nets only.
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Detailed route, and once more for the nets that the report names where the first pass left violations.
proc detailed_route_clean {report} {
  detailed_route -output_drc $report -verbose 0
  set file [open $report]
  set text [read $file]
  close $file
  set count [llength [regexp -all -inline {violation type} $text]]
  if {$count == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set nets {}
  foreach {- sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  flow_note "eco: $count router violations, [dict size $nets] nets routed once more"
  global_route -start_incremental
  route_again $nets
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 0
  return $count
}

proc route_again {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# PATCH
# The plan lists each new cell with the net of each pin, old:NAME for a net of this database and new:NAME for
# one that the patch adds, and then each endpoint that moves to a new source.
set locked [lock_placed]
global_route -start_incremental

proc plan_net {source} {
  set block [ord::get_db_block]
  lassign [split $source :] kind name
  set net [$block findNet $name]
  if {$net eq "NULL" && $kind eq "new"} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

set plan [open $::env(ECO_PLAN)]
gets $plan
set added {}
set endpoints {}
set touched {}
set left {}
set stitched_after {}
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] kind name pin connections
  if {$kind eq "cell"} {
    set master [$db findMaster $pin]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "eco: cannot add $name ($pin)"
    }
    foreach connection $connections {
      lassign [split $connection =] pin_name source
      [$inst findITerm $pin_name] connect [plan_net $source]
    }
    lappend added $inst
    continue
  }
  # A new register is the scan twin of the synthesized one, clocked and scan-enabled like its reference
  # and stitched into the chain right behind it. Its name escapes the brackets of a bus bit as the
  # database's own registers do, or the extracted parasitics would name another net.
  if {$kind eq "register"} {
    set twin [scan_twin $pin]
    if {$twin eq ""} {
      error "eco: no scan twin for $name ($pin)"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    foreach connection $connections {
      lassign [split $connection =] pin_name source
      [$inst findITerm $pin_name] connect [plan_net $source]
    }
    lappend added $inst
    continue
  }
  if {$kind eq "chain"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set stitched 0
    foreach reference $connections {
      set previous [$block findInst $reference]
      set chain_net [[$previous findITerm QN] getNet]
      set next ""
      foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next eq ""} continue
      [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
      [$inst findITerm SI] connect $chain_net
      $next disconnect
      $next connect [[$inst findITerm QN] getNet]
      dict lappend stitched_after [$previous getName] [$inst getName]
      set stitched 1
      break
    }
    if {!$stitched} {
      error "eco: no reference of $name has a next stage on its chain"
    }
    continue
  }
  if {$kind eq "port"} {
    # An output port keeps its own buffer: the buffer's input takes the new source.
    set port_net [[$block findBTerm $name] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no endpoint $name in the database"
    }
    set iterm [$inst findITerm $pin]
  }
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $connections]
  lappend endpoints "$name/$pin"
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    lappend left [$old getName]
  }
}
close $plan
flow_note "eco: [llength $added] cells added for [llength $endpoints] endpoints"

# DEAD LOGIC
# Gates left without a load go, and so do the gates that fed only them. Clock tree cells, taps, port
# buffers and the scan chain's cells and nets stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|TIE)} [$master getName]]} {
    return 0
  }
  if {[regexp {^(port_|scan_|clkbuf|clkload|clknet)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed {}
while {[llength $touched]} {
  set net [$block findNet [lindex $touched 0]]
  set touched [lrange $touched 1 end]
  if {$net eq "NULL"} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] || $driver eq "" || ![removable $driver]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend touched [$input getName]
      lappend left [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
flow_note "eco: [llength $removed] dead cells removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the pins that it connects to, in a few passes so that a chain of new
# cells settles between its ends. Only the new cells move in legalization.
proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      set box [$other getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set points [pin_points $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
unlock $locked

# FIRST ROUTE
# Nets that lost a pin to the patch are routed again too, so that no wire stays on a pin that left.
set rerouted [changed_nets $before]
foreach name $left {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
route_again $rerouted
global_route -end_incremental
detailed_route_clean $reports/drc_patch.rpt

# REPAIR
# Setup and hold are judged on the extracted wires of the patched layout. Every other endpoint met both
# before the patch, so repair only acts where the new cones miss. Repair sizes cells in place and moves none;
# legalization then moves only new and resized cells. A second round starts from the new extraction where
# the first one left a miss.
proc worst_slack {check} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
}

proc hold_all_but_patch {before} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unset_dont_touch [get_nets [$net getName]]
      }
    }
  }
}

proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc lock_unchanged {state} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $state $name]} continue
    if {[dict get $state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
  return $locked
}

for {set round 1} {$round <= 2} {incr round} {
  extract_for_timing $::env(FLOW_PLATFORM)/rcx_patterns.rules
  report_clock_slacks $reports/slack_round$round.tsv
  if {$round > 1 && [worst_slack max] >= 0 && [worst_slack min] >= 0} break
  set before_repair [layout_state]
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -skip_cell_moves
  # Hold repair pads ends that meet hold narrowly wherever they are, so every cell and net but the patch's
  # own is held for it.
  hold_all_but_patch $before
  repair_timing -hold -hold_margin 5 -skip_cell_moves
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  flow_note "port buffers put back: [buffer_open_ports]"
  set locked [lock_unchanged $before_repair]
  detailed_placement
  unlock $locked
  set repaired [changed_nets $before_repair]
  route_again $repaired
  set rerouted [dict merge $rerouted $repaired]
  global_route -end_incremental
  detailed_route_clean $reports/drc.rpt
}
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
flow_note "ports buffered: [check_port_buffers]"

# CHANGES
set counts [dict create added 0 removed 0 resized 0 moved 0]
set file [open $reports/changes.tsv w]
puts $file [join {instance change before after} "\t"]
set now {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
dict for {name state} $now {
  if {![dict exists $before $name]} {
    dict incr counts added
    puts $file [join [list $name added "" [lindex $state 0]] "\t"]
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict incr counts resized
    puts $file [join [list $name resized [lindex $old 0] [lindex $state 0]] "\t"]
  } elseif {$old ne $state} {
    dict incr counts moved
    puts $file [join [list $name moved [lrange $old 1 2] [lrange $state 1 2]] "\t"]
  }
}
dict for {name state} $before {
  if {[dict exists $now $name]} continue
  if {[string match FILLER* [lindex $state 0]] || [string match DECAP* [lindex $state 0]]} continue
  dict incr counts removed
  puts $file [join [list $name removed [lindex $state 0] ""] "\t"]
}
close $file
flow_note "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [dict size $rerouted] nets rerouted"
set file [open $reports/rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file

# SCAN CHAINS
# The release's chain list with every new register behind its reference, for the scan shift check.
set file [open $::env(ECO_CHAINS)]
set lines [list [gets $file]]
set position 0
set chain ""
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] index - domain instance kind
  if {$index ne $chain} {
    set chain $index
    set position 0
  }
  lappend lines [join [list $index $position $domain $instance $kind] "\t"]
  incr position
  # Each register goes in right behind its reference, so the last one stitched comes first.
  if {[dict exists $stitched_after $instance]} {
    foreach register [lreverse [dict get $stitched_after $instance]] {
      lappend lines [join [list $index $position $domain $register flop] "\t"]
      incr position
    }
  }
}
close $file
set file [open $reports/chains.tsv w]
puts $file [join $lines "\n"]
close $file
set stitched 0
dict for {reference registers} $stitched_after {
  incr stitched [llength $registers]
}
flow_note "eco: $stitched registers added to the scan chains"

# DATABASE AND REPORTS
write_routed $reports
report_clock_slacks $reports/slack_after.tsv
