set trial_report $::env(TRIAL_REPORT)
set trial_bins {0 1 3 5 10 20} ;# ps, the kit's unit
set trial_ports {in_ out_ axi_ apb_ scan_}

proc trial_line {text} {
  puts "trial: $text"
  set file [open $::trial_report a]
  puts $file $text
  close $file
}

proc trial_hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc trial_start_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    return register
  }
  foreach prefix $::trial_ports {
    if {[string match $prefix* $name]} {
      return "port $prefix"
    }
  }
  return "port other"
}

# ENDPOINT CENSUS
# Every endpoint under the top bin, by its worst path at the fast corner.
proc trial_census {label} {
  set limit [lindex $::trial_bins end]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  set counts {}
  foreach path $paths {
    set slack [get_property $path slack]
    set group [trial_start_group [get_property $path startpoint]]
    foreach bin [lrange $::trial_bins 1 end] {
      if {$slack < $bin} {
        dict incr counts "$group\t$bin"
      }
    }
    if {$slack < 0} {
      dict incr counts "$group\t0"
    }
  }
  foreach group [lsort -unique [lmap key [dict keys $counts] {lindex [split $key \t] 0}]] {
    set row [list census $label $group]
    foreach bin $::trial_bins {
      lappend row [expr {[dict exists $counts "$group\t$bin"] ? [dict get $counts "$group\t$bin"] : 0}]
    }
    trial_line [join $row \t]
  }
}

# ENDPOINT TABLES
# Hold slack of each endpoint by its worst path, with the data arrival, the required time, and the clock
# arrival at the launching and the capturing pin. A port's launch is the arrival at the port, which is the
# clock arrival at its budget's reference pin plus the input delay.
proc trial_clock_arrival {pin} {
  if {$pin eq ""} {
    return none
  }
  return [get_property $pin arrival_min_rise]
}

proc trial_capture_clock {end} {
  set inst [get_cells -of_objects $end]
  foreach name {CLK clk wclk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

proc trial_endpoints {file_name paths} {
  set file [open $file_name w]
  puts $file [join {endpoint startpoint slack arrival required launch_clock capture_clock} \t]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[string first / [get_full_name $start]] >= 0} {
      set launch [trial_clock_arrival $start]
    } else {
      set launch [get_property [lindex [get_property $path points] 0] arrival]
    }
    puts $file [join [list [get_full_name $end] [get_full_name $start] [get_property $path slack] \
      [get_property $path arrival] [get_property $path required] $launch \
      [trial_clock_arrival [trial_capture_clock $end]]] \t]
  }
  close $file
}

proc trial_tables {suffix} {
  set base [file rootname $::trial_report]
  if {[info exists ::env(TRIAL_PATHS)]} {
    foreach item $::env(TRIAL_PATHS) {
      set ends [split $item >]
      set from [expr {[llength $ends] > 1 ? [list -from [get_pins [lindex $ends 0]]] : {}}]
      report_checks -path_delay min -corner fast {*}$from -to [get_pins [lindex $ends end]] \
        -format full_clock_expanded >> ${base}_paths$suffix.rpt
    }
  }
  trial_endpoints ${base}_ports$suffix.tsv [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
    -group_path_count 1000000 -endpoint_path_count 1]
  set macro_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        lappend macro_inputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  trial_endpoints ${base}_macros$suffix.tsv [find_timing_paths -to [get_pins $macro_inputs] -path_delay min \
    -corner fast -group_path_count 1000000 -endpoint_path_count 1]
}

# REPAIR WRAPPER
# The stage's own script runs, and each repair first counts the endpoints. The hold repair is also counted
# after, with the hold cells it added, and then the session ends. TRIAL_FIRST_MARGIN runs a hold repair at
# that margin ahead of the stage's own.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} {
    trial_census "before [lindex $args 0]"
    trial_tables _setup
    return [flow_repair_timing {*}$args]
  }
  trial_census before
  trial_tables ""
  set start [trial_hold_cells]
  if {[info exists ::env(TRIAL_FIRST_MARGIN)]} {
    flow_repair_timing -hold -hold_margin $::env(TRIAL_FIRST_MARGIN)
    set first [expr {[trial_hold_cells] - $start}]
    trial_line [join [list cells first $first] \t]
    trial_census between
  }
  flow_repair_timing {*}$args
  trial_line [join [list cells all [expr {[trial_hold_cells] - $start}]] \t]
  trial_census after
  exit 0
}

file delete $trial_report
set first_margin [expr {[info exists ::env(TRIAL_FIRST_MARGIN)] ? $::env(TRIAL_FIRST_MARGIN) : "none"}]
trial_line [join [list stage $::env(FLOW_STAGE) first_margin $first_margin] \t]
trial_line [join [concat bins slack_below_ps $::trial_bins] \t]
source flow/$::env(FLOW_STAGE).tcl
error "trial: the stage ran no hold repair"
