source [file join [file dirname [info script]] load_layout.tcl]

# The layout as plain rows for the hold record: outline, macros, every standard cell with its place, and the
# signal connections. Fill, decap and taps stay out, as in the hold cell count.
load_layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(MEASURE_TABLE) w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# OUTLINE
set die [$block getDieArea]
puts $table [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]

# CELLS AND MACROS
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $table [join [list macro $name [$master getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] \t]
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    puts $table [join [list cell $name [$master getName] [format %.6f $area] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] $clocked] \t]
    incr cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $table [join [list pin $name [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [plain [$net getName]]] \t]
  }
}
if {$cells == 0} {
  measure_fail "no standard cells in $::env(MEASURE_LAYOUT)"
}

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $table [join [list port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]] \t]
}
close $table
measure_line "layout table of $cells cells written"
