source [file join [file dirname [info script]] load_layout.tcl]

# One mode and one corner a session, as at sign-off.
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set skew_limit $::env(MEASURE_SKEW_LIMIT)
set insertion_limit $::env(MEASURE_INSERTION_LIMIT)

foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
load_layout
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The timing views give each clock pin's latency without derates, so their check measures it that way.
if {[info exists ::env(MEASURE_NOMINAL)]} {
  unset_timing_derate
}

# PARASITICS
# Routed wires are extracted; a placed layout gets the kit's wire estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(MEASURE_WIRE_RC)
source $::env(PNR_HOOKS)
if {$routed} {
  extract_for_timing $::env(MEASURE_RULES)
} else {
  estimate_parasitics -placement
}

# TREES
# Each tree starts at the clock mux that its functional port reaches through buffers, and ends at the clock
# pins of flops, latches and macros. Clock gates are passed through and are no sinks.
proc tree_root {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    measure_fail "no port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next $output
      } elseif {[regexp {^AO22} [[$inst getMaster] getName]]} {
        return $output
      }
    }
    if {$next eq ""} break
    set net $next
  }
  measure_fail "no clock mux behind port $port"
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} $name]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|HB|INV)} $name] || ([regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$other getNet]]
        }
      }
    }
  }
  return $sinks
}

# Latency is the late arrival of the rising edge at each sink, at this corner. The apb tree is measured and
# reported but has no limit of its own. The table takes the earliest sink by its early arrival, as the timing
# views do.
set means {}
set table ""
if {[info exists ::env(MEASURE_TABLE)]} {
  set table [open $::env(MEASURE_TABLE) w]
}
foreach {tree port limited} {core core_clk 1 mem mem_clk 1 apb apb_clk 0} {
  set sinks [tree_sinks [tree_root $port]]
  if {![llength $sinks]} {
    measure_fail "$mode $corner: the $tree tree has no sinks"
  }
  set times {}
  set latest ""
  set earliest ""
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      measure_fail "$mode $corner: no clock arrival at $sink"
    }
    if {$latest eq "" || $arrival > $high} {
      set latest $sink
      set high $arrival
    }
    if {$earliest eq "" || $arrival < $low} {
      set earliest $sink
      set low $arrival
    }
    lappend times $arrival
    if {$table ne ""} {
      set early [get_property [get_pins $sink] arrival_min_rise]
      if {$early eq "" || abs($early) > 1e6} {
        measure_fail "$mode $corner: no early clock arrival at $sink"
      }
      if {![info exists first] || $early < $first} {
        set first $early
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $tree $mean
  set skew [expr {$high - $low}]
  set verdict pass
  if {!$limited} {
    set verdict "no limit"
  } elseif {$skew > $skew_limit} {
    set verdict fail
  } elseif {$mode eq "func" && $corner eq "slow" && $high > $insertion_limit} {
    set verdict fail
  }
  measure_line [format "%-5s %-4s %-5s sinks %5d  insertion %6.1f  earliest %6.1f  mean %6.1f  skew %5.1f ps  %s" \
    $mode $corner $tree [llength $times] $high $low $mean $skew $verdict]
  measure_line "      latest $latest, earliest $earliest"
  if {$table ne ""} {
    puts $table [join [list $mode $corner $tree [llength $times] $first $high $mean] "\t"]
    unset first
  }
  if {$verdict eq "fail"} {
    set failed 1
  }
}
if {$table ne ""} {
  close $table
}
measure_line [format "%-5s %-4s core and mem trees apart by %.1f ps at their means" $mode $corner \
  [expr {abs([dict get $means core] - [dict get $means mem])}]]
if {[info exists failed]} {
  measure_fail "$mode $corner: skew over $skew_limit ps or insertion over $insertion_limit ps"
}
