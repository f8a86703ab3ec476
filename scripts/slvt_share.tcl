source [file join [file dirname [info script]] load_layout.tcl]

# SLVT cells carry the _SL suffix of the kit's names; the limit is a share of all logic cells by count.
set limit $::env(MEASURE_SLVT_LIMIT)
load_layout

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  measure_fail "no standard cells in $::env(MEASURE_LAYOUT)"
}

set share [expr {100.0 * $slvt / $cells}]
measure_line [format "cells %d, SLVT %d, share %.2f%% (limit %s%%)" $cells $slvt $share $limit]
if {$share > $limit} {
  measure_fail [format "SLVT cells are %.2f%% of the cells" $share]
}
measure_line pass
