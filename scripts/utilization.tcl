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

# OUTLINE AT THE TARGET
# The die that the target gives this layout at the floorplan's aspect, on the floorplan's grids: core width
# on the M4 pitch, height on two rows, and a margin of 2.16 um all round.
set aspect $::env(MEASURE_ASPECT)
set height [expr {max(1, round(sqrt($used / ($target / 100.0) / $aspect) / 2.16)) * 2.16}]
set width [expr {round($used / ($target / 100.0) / $height / 0.432) * 0.432}]
set die_width [expr {$width + 4.32}]
set die_height [expr {$height + 4.32}]
measure_line [format "outline at %s%% and %s:1: core %.3f x %.3f um, die %.3f x %.3f um, die area %.0f um2" \
  $target $aspect $width $height $die_width $die_height [expr {$die_width * $die_height}]]
measure_line [format "core %.1f um2, cells, taps and macros %.1f um2, utilization %.2f%% (target %s%%, within %s)" \
  $core_area $used $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  measure_fail [format "utilization %.2f%% is not within %s of %s%%" $utilization $tolerance $target]
}
measure_line pass
