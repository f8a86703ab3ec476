source flow/checks.tcl

# LAYOUT AT ONE CORNER
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORTS_DB)

# The layout is extracted anew, so that the check does not rest on the SPEF view.
set spef [file rootname $::env(PORTS_REPORT)].spef
extract_parasitics -ext_model_file $::env(PORTS_RULES)
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_constraints $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# The timing model leaves clock uncertainty to the top, which sets its own.
set_clock_uncertainty 0 [all_clocks]

set report [open $::env(PORTS_REPORT) w]

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  lappend clock_ports {*}$sources
  puts $report [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] "\t"]
}

# PORTS
proc port_row {kind port} {
  set found 0
  with_output_to_variable text [list report_$kind -digits 3 $port]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    set pattern {^\s*(?:\((\S+) ([\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)$}
    if {![regexp $pattern $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "port_timing: cannot read this line of report_$kind [get_full_name $port]: $line"
    }
    foreach name {clock edge} {
      if {[set $name] eq ""} {
        set $name -
      }
    }
    puts $::report [join [list $kind [get_full_name $port] $clock $edge $rise_early $rise_late $fall_early $fall_late] "\t"]
    incr found
  }
  return $found
}

proc port_load {port} {
  set name [get_full_name $port]
  with_output_to_variable text [list report_net -digits 4 $name]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 3] eq [list $name output port pin]} {
      return [lindex $words 4]
    }
  }
  error "port_timing: no load of [get_full_name $port] in report_net"
}

# Inputs are read with the layout's derates, because the model carries them in its checks, which the top
# does not derate. Outputs are read without, because the model's delays are nominal and the top derates
# them like any cell's.
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
foreach name $inputs {
  set port [get_ports $name]
  puts $report [join [list input $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]] "\t"]
  if {$name ni $clock_ports} {
    port_row required $port
  }
}

unset_timing_derate
foreach name $outputs {
  set port [get_ports $name]
  puts $report [join [list output $name [port_load $port]] "\t"]
  port_row arrival $port
}
close $report
puts "port_timing: [llength $inputs] inputs and [llength $outputs] outputs in $::env(PORTS_REPORT)"
