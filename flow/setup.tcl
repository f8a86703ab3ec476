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

# CONSTRAINTS
# Behind the tree, port budgets count from the registers' mean clock arrival; without this flag the SDC
# would time every port against an ideal edge and hold repair would pad each input by the whole insertion.
set ::clock_tree_built [expr {$::env(FLOW_STAGE) in {route eco}}]
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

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
