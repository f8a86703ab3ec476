set top $::env(FLOW_TOP)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# ABSTRACT
# The supply pins of the layout are its M9 straps. The M8 straps join them here, in this session only, so that
# the abstract gives the net of every shape that the top sees on M8 and M9.
if {$step eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE" || [[$shape getTechLayer] getName] ne "M8"} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/$top.lef.full
  puts "views: [file size $out/$top.lef.full] bytes of LEF from the writer"
}

# ONE CORNER
# Each corner has a session of its own: with two corners loaded, every view would take the slow corner's
# clock-to-output. The kit's extraction rules hold a single model, so the corners differ in the cells only.
if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_DB)

  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $out/${top}_$corner.spef
  read_spef $out/${top}_$corner.spef

  # The SDC has no driving cell on the inputs, which the model would count into every arc from a port.
  source flow/checks.tcl
  set ::clock_tree_built 1
  read_constraints $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  puts "views: corner $corner written"
}

# CONSTRAINTS OF EACH MODE
# The mode's SDC is read on the extracted layout, so that each port budget is written against the register
# that stands at its clock's mean arrival.
if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  source flow/checks.tcl
  set ::clock_tree_built 1
  read_constraints $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  puts "views: mode $mode written"
}
