source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# AREA
# The outline follows the synthesized cells with their scan twins, the taps and the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps stand about every 12.5 um along each row, two more at its ends.
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
  set taps [expr {($core_height / $row_height) * ($core_width / 12.5 + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Core sides on the grid of sites, rows and M4 tracks; the margin keeps rows on the macros' grid too.
set grid 0.432
set margin 2.16
set core_width [expr {round($core_width / $grid) * $grid}]
set core_height [expr {round($core_height / 2.16) * 2.16}]

# A frozen outline replaces the derived one.
if {$::env(FLOOR_DIE_WIDTH) ne ""} {
  set core_width [expr {$::env(FLOOR_DIE_WIDTH) - 2 * $margin}]
  set core_height [expr {$::env(FLOOR_DIE_HEIGHT) - 2 * $margin}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
flow_note [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
routing_layers

# MACROS
# Each bank's lo and hi macros stand upright at a corner with their pin edges facing across a channel; the
# left one is mirrored. Macros are never turned, so their M4 pins stay on track.
set macro_width 16.72
set macro_height 42.0
set file_width 8.36
set file_height 33.6
set channel $::env(FLOOR_CHANNEL)
set halo $::env(FLOOR_HALO)
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set top_y [snap_down [expr {$y1 - $macro_height}] 2.16]
set pair_width [expr {2 * $macro_width + $channel}]
set macros {}
set banks {}
set desc ""
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {bank\W*(\d)\W.*_(lo|hi)\M} $name -> bank half]} {
    dict set banks $bank $half $inst
  } elseif {$master eq "fakeram_256x64"} {
    set desc $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend files $inst
  }
}
if {[dict size $banks] != 4 || $desc eq "" || [llength $files] != 2} {
  error "floorplan: expected four banks, a descriptor RAM and two register files, found [dict size $banks] banks, desc '$desc', [llength $files] files"
}

# A west-facing macro sits half an M5 pitch off the grid. On the grid an M5 track runs over the centre of its
# pin column, and the router then drops vias onto the register files' pins, whose M4 enclosure reaches the
# supply bars inside the macro (M4 shorts and V4/V5 cut spacing).
proc place_upright {inst x y facing} {
  set orient [expr {$facing eq "east" ? "MY" : "R0"}]
  if {$facing eq "west"} {
    set x [expr {$x - 0.216}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set bank_spots [dict create \
  0 [list $x0 $top_y] \
  1 [list [snap_down [expr {$x1 - $pair_width}] 0.432] $top_y] \
  2 [list $x0 $y0] \
  3 [list [snap_down [expr {$x1 - $pair_width}] 0.432] $y0]]
dict for {bank spot} $bank_spots {
  lassign $spot x y
  place_upright [dict get $banks $bank lo] $x $y east
  place_upright [dict get $banks $bank hi] [snap [expr {$x + $macro_width + $channel}] 0.432] $y west
}

# The descriptor RAM stands beside bank 1 on the north edge, pins west toward the spill logic.
set bank1_x [lindex [dict get $bank_spots 1] 0]
set desc_x [snap_down [expr {$bank1_x - 2 * $halo - $macro_width}] 0.432]
place_upright $desc $desc_x $top_y west

# The state and link files face each other on the south edge, centred between banks 2 and 3.
lassign $files state link
if {[string match *link* [$state getName]] || [string match *state* [$link getName]]} {
  lassign [list $link $state] state link
}
set file_pair [expr {2 * $file_width + $channel}]
set file_x [snap [expr {($x0 + $x1 - $file_pair) / 2}] 0.432]
place_upright $state $file_x $y0 east
place_upright $link [snap [expr {$file_x + $file_width + $channel}] 0.432] $y0 west

flow_note "macros legal: [check_macros]"

# CHANNEL MOUTHS
# Soft blockages keep unrelated logic from the open end of each pin channel.
proc soft_blockage {x_lo y_lo x_hi y_hi} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x_lo * $dbu)}] [expr {round($y_lo * $dbu)}] [expr {round($x_hi * $dbu)}] [expr {round($y_hi * $dbu)}]]
  $blockage setSoft
}
set mouth 4.0
dict for {bank spot} $bank_spots {
  lassign $spot x y
  set lo_edge [expr {$x + $macro_width}]
  set hi_edge [snap [expr {$x + $macro_width + $channel}] 0.432]
  if {$y == $y0} {
    soft_blockage $lo_edge [expr {$y + $macro_height}] $hi_edge [expr {$y + $macro_height + $mouth}]
  } else {
    soft_blockage $lo_edge [expr {$y - $mouth}] $hi_edge $y
  }
}
soft_blockage [expr {$file_x + $file_width}] [expr {$y0 + $file_height}] \
  [snap [expr {$file_x + $file_width + $channel}] 0.432] [expr {$y0 + $file_height + $mouth}]

# TAPS
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# Rows in the macro channels are too short for the tap pass: each one gets a tap at its middle.
set tap_master [$db findMaster $tap]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set rows_tapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set x [expr {[$box xMin] + ([$row getSiteCount] / 2) * [$row getSiteWidth]}]
  set inst [odb::dbInst_create $block $tap_master "channel_tap_$rows_tapped"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr rows_tapped
}
flow_note "channel rows tapped by hand: $rows_tapped"

# SCAN FLOPS
flow_note "scan flops swapped in: [swap_scan_flops]"

# PINS
source flow/pins.tcl

write_db $::env(FLOW_OUT)
