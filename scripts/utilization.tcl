source [file join [file dirname [info script]] load_layout.tcl]

# Cells, taps and macros over the core, as the floorplan sizes it; fill and decap are left out. The core is
# sized for the target, so a placed layout below it has a larger die than planned.
set target $::env(MEASURE_UTILIZATION)
set tolerance $::env(MEASURE_UTILIZATION_TOLERANCE)
load_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0 || $used == 0} {
  measure_fail "no core or no cells in $::env(MEASURE_LAYOUT)"
}

set utilization [expr {100.0 * $used / $core_area}]
measure_line [format "core %.1f um2, cells, taps and macros %.1f um2, utilization %.2f%% (target %s%%, within %s)" \
  $core_area $used $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  measure_fail [format "utilization %.2f%% is not within %s of %s%%" $utilization $tolerance $target]
}
measure_line pass
