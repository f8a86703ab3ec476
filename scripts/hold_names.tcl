source [file join [file dirname [info script]] load_layout.tcl]

# Names of the hold cells of one layout, a name a line, for the split by stage.
load_layout
set pattern $::env(MEASURE_HOLD_PATTERN)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set file [open $::env(MEASURE_TABLE) w]
foreach name [lsort $names] {
  puts $file $name
}
close $file
measure_line "[llength $names] hold cells in $::env(MEASURE_LAYOUT)"
