set top $::env(FLOW_TOP)
set out $::env(VIEWS_DIR)
set problems {}

# ABSTRACT
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) $out/$top.lef] {
  read_lef $lef
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: no macro $top in $top.lef"
}
set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]
puts "views: LEF macro $top, [$master getWidth] x [$master getHeight] dbu, [llength $lef_pins] pins"

# NETLIST, PARASITICS AND CONSTRAINTS
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
puts "views: netlist, [llength [get_cells *]] cells, [llength [get_ports *]] ports"
if {[llength [get_ports *]] != [llength $signal_pins]} {
  lappend problems "the netlist and $top.lef differ in their ports"
}
read_spef $::env(VIEWS_SPEF)
foreach sdc $::env(VIEWS_MODE_SDC) {
  read_sdc $sdc
  puts "views: [file tail $sdc], clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# TIMING VIEWS
# The block's own Liberty is read once the netlist is linked, so that its cell of the same name stays out of
# the link. Every corner's cell must have the LEF's pins and arcs of its own.
foreach model $::env(VIEWS_MODELS) {
  read_liberty $model
  set name [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $name/$top]
  if {![llength $cell]} {
    lappend problems "no cell $top in $name"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set arcs [llength [get_timing_edges -of_objects $cell]]
  puts "views: Liberty $name, [llength $lib_pins] pins, $arcs arc sets"
  if {$signal_pins ne $lib_pins} {
    lappend problems "$name and $top.lef differ in their pins"
  }
  if {$arcs == 0} {
    lappend problems "$name has no timing arcs"
  }
}

if {[llength $problems]} {
  error "views: [join $problems {, }]"
}
puts "views: every view read back"
