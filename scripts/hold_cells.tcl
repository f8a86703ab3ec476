source [file join [file dirname [info script]] load_layout.tcl]

# Hold repair names every cell it adds hold<N>; the limit is a share of the standard-cell area.
set pattern $::env(MEASURE_HOLD_PATTERN)
set limit $::env(MEASURE_HOLD_LIMIT)
load_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0} {
  measure_fail "no standard cells in $::env(MEASURE_LAYOUT)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
measure_line [format "standard cells %.1f um2, hold cells %d of %.1f um2, share %.2f%% (limit %s%%)" \
  $cell_area $hold_count $hold_area $share $limit]
dict for {master count} $masters {
  measure_line [format "  %-24s %6d" $master $count]
}
if {$share > $limit} {
  measure_fail [format "hold cells take %.2f%% of the standard-cell area" $share]
}
measure_line pass
