# LAYOUT CHECKS
# Each check stops the stage with an error that names the first offenders.

proc check_failure {what items} {
  set shown [lrange $items 0 9]
  set more [expr {[llength $items] - [llength $shown]}]
  set text "check: $what: [join $shown {, }]"
  if {$more > 0} {
    append text " and $more more"
  }
  error $text
}

# CONSTRAINTS
# A query in the SDC that finds nothing is only a warning in the timer, so every query is counted while the
# files are read. A query with -quiet may come back empty.
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_constraints {files} {
  set ::constraint_misses {}
  foreach query $::constraint_queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::constraint_misses "QUERY [lindex $args end] in $::constraint_file"
      }
      return $found
    }]
  }
  set status [catch {
    foreach ::constraint_file $files {
      read_sdc $::constraint_file
    }
  } message]
  foreach query $::constraint_queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    error $message
  }
  if {[llength $::constraint_misses]} {
    check_failure "constraints that match nothing" $::constraint_misses
  }
}

# Every register data pin and output port must be timed, and every register clocked.
# Timing is brought up to date first, so that the timer's own notes (a loop it cuts) stay out of the report.
proc check_constrained {report} {
  find_timing_paths -path_delay max -group_path_count 1
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [lmap line [split [string trim [read $file]] "\n"] { string trim $line }]
  close $file
  set lines [lsearch -all -inline -not -exact $lines {}]
  if {[llength $lines]} {
    check_failure "unconstrained endpoints or unclocked registers ($report)" $lines
  }
}

# MACROS
# A macro must be placed, lie inside the core, overlap no other macro, stand upright (R0 or MY, so that its
# M4 pins stay on track), and sit on the grid of four sites in x and eight rows in y.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_step [expr {round(0.216 * $dbu)}]
  set y_step [expr {round(2.16 * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $x_step || [$box yMin] % $y_step} {
      lappend faults [format "%s is off the grid at (%.3f, %.3f) um" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    foreach other $boxes {
      lassign $other other_name x_lo y_lo x_hi y_hi
      if {[$box xMin] < $x_hi && $x_lo < [$box xMax] && [$box yMin] < $y_hi && $y_lo < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    check_failure "illegal macros" [list "no macro found"]
  }
  if {[llength $faults]} {
    check_failure "illegal macros" $faults
  }
  return [llength $boxes]
}

# SUPPLIES
# Every supply pin of every cell and macro must be on a special supply net of its own kind.
proc check_supplies {} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      set kind [$mterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [[$inst findITerm [$mterm getName]] getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[$mterm getName]"
      } elseif {![$net isSpecial] || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[$mterm getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    check_failure "unconnected supply pins" $faults
  }
  return $pins
}

# PORT BUFFERS
# Every port that switches must meet a buffer of its own, with no other cell on the port's net. Clock inputs
# are left to the tree builder, whose root buffer stands at the port, and tied ports do not switch.
proc port_buffer_faults {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set buffered 1
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^TIE} [$master getName]]} {
        set buffered -1
        break
      }
      if {![regexp {^(BUF|HB)} [$master getName]] || ([$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1)} {
        set buffered 0
      }
    }
    if {$buffered == 0} {
      lappend faults $bterm
    }
  }
  return $faults
}

proc check_port_buffers {} {
  set faults [lmap bterm [port_buffer_faults] { $bterm getName }]
  if {[llength $faults]} {
    check_failure "ports with no buffer of their own" $faults
  }
  return [llength [[ord::get_db_block] getBTerms]]
}
