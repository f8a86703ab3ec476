# DESIGN
if {$::env(FLOW_STAGE) eq "floorplan"} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
}

# CORNERS
define_corners slow fast
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FLOW_LIBS_FAST) $::env(FLOW_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

if {$::env(FLOW_STAGE) eq "floorplan"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_IN)
}

# ROUTER HOOKS
source $::env(PNR_HOOKS)

# CONSTRAINTS
# Behind the tree, port budgets count from the registers' mean clock arrival; without this flag the SDC
# would time every port against an ideal edge and hold repair would pad each input by the whole insertion.
source flow/checks.tcl
set ::clock_tree_built [expr {$::env(FLOW_STAGE) in {route eco}}]
read_constraints $::env(FLOW_SDC)

# WIRES
source $::env(FLOW_PLATFORM)/setRC.tcl

# Signals route on M2 to M7, M1 being the rails' layer; M8 and M9 carry power only.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
proc routing_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {$::env(FLOW_STAGE) ne "floorplan"} {
  routing_layers
}

# CELLS
# The kit's small cells stay barred against congestion, but its hold buffers are freed. Flops and clock
# cells keep to LVT, and only scan twins are used for flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL* DLL*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc flow_note {text} {
  puts "flow: $text"
}

# Worst and total slack of each clock's path group, setup at the slow corner and hold at the fast one.
proc report_clock_slacks {file_name} {
  set file [open $file_name w]
  puts $file [join {clock check corner wns_ps tns_ps failing} "\t"]
  foreach clock {core_clk mem_clk apb_clk scan_clk} {
    foreach {check corner} {max slow min fast} {
      set worst [find_timing_paths -path_group $clock -path_delay $check -corner $corner -group_path_count 1]
      if {![llength $worst]} continue
      set failing [find_timing_paths -path_group $clock -path_delay $check -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      set line [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $clock [expr {$check eq "max" ? "setup" : "hold"}] $corner \
        [get_property [lindex $worst 0] slack] $total [llength $failing]]
      puts $file $line
      flow_note [string map {"\t" " "} $line]
    }
  }
  close $file
}

# PORT BUFFERS
# Repair can size a port buffer into a gate or take it out, so each stage puts back what is missing after
# its repair.
proc buffer_open_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  foreach bterm [port_buffer_faults] {
    set net [$bterm getNet]
    set tag "$::env(FLOW_STAGE)_[regsub -all {\W} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master "port_buffer_$tag"]
    set inner [odb::dbNet_create $block "port_net_$tag"]
    # The port keeps its own net, so the netlist needs no assign between two names.
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  if {$count > 0} {
    global_connect
  }
  return $count
}

# Written before extraction, which drops the router's patches.
proc write_routed {reports} {
  write_db $::env(FLOW_OUT)
  write_def [file rootname $::env(FLOW_OUT)].def
  write_verilog [file rootname $::env(FLOW_OUT)].v

  extract_for_timing $::env(FLOW_PLATFORM)/rcx_patterns.rules
  report_checks -path_delay max -group_path_count 3 > $reports/setup.txt
  report_checks -path_delay min -group_path_count 3 > $reports/hold.txt
  report_worst_slack -max > $reports/summary.txt
  report_worst_slack -min >> $reports/summary.txt
  report_design_area >> $reports/summary.txt
  set file [open $reports/summary.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    flow_note $line
  }
  close $file
  set file [open $reports/drc.rpt]
  flow_note "router violations: [llength [regexp -all -inline {violation type} [read $file]]]"
  close $file
}
