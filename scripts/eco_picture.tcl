# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PLAIN LAYOUT
# The supply grid covers the whole core, so its nets are hidden and the cells and macros show. The image
# spans the die exactly, so that a cell's place maps to pixels by scale alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set width $::env(PICTURE_WIDTH)
set die_um [list [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
save_image -area $die_um -width $width -display_option {Nets/Power 0} -display_option {Nets/Ground 0} \
  -display_option {Nets/Signal 0} -display_option {Nets/Clock 0} $::env(PICTURE_OUT)

# TOUCHED CELLS
# Each listed cell becomes a rectangle for the image editor, in pixels from the top left corner.
set pixels [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $pixels)}]
set draw [open $::env(PICTURE_DRAW) w]
set count 0
set names [open $::env(PICTURE_CELLS)]
while {[gets $names name] >= 0} {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "picture: $name is not in the layout"
    exit 1
  }
  set box [$inst getBBox]
  set x0 [expr {round(([$box xMin] - [$die xMin]) * $pixels) - 2}]
  set x1 [expr {round(([$box xMax] - [$die xMin]) * $pixels) + 2}]
  set y0 [expr {$height - round(([$box yMax] - [$die yMin]) * $pixels) - 2}]
  set y1 [expr {$height - round(([$box yMin] - [$die yMin]) * $pixels) + 2}]
  puts $draw "rectangle $x0,$y0 $x1,$y1"
  incr count
}
close $names
close $draw
puts "picture: $count cells marked"
