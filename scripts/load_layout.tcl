# LAYOUT AND TIMING VIEWS
# Shared by the measurement scripts. MEASURE_LAYOUT names a DEF (read with the LEFs) or a database.

proc measure_fail {text} {
  puts "FAIL $text"
  if {[info exists ::measure_report]} {
    set file [open $::measure_report a]
    puts $file "FAIL $text"
    close $file
  }
  exit 1
}

proc measure_line {text} {
  puts $text
  set file [open $::measure_report a]
  puts $file $text
  close $file
}

proc load_layout {} {
  set layout $::env(MEASURE_LAYOUT)
  if {![file exists $layout]} {
    measure_fail "no layout at $layout"
  }
  if {[file extension $layout] eq ".def"} {
    foreach lef $::env(MEASURE_LEFS) {
      read_lef $lef
    }
    read_def $layout
  } else {
    read_db $layout
  }
  if {[ord::get_db_block] eq "NULL"} {
    measure_fail "$layout holds no design"
  }
}

# Physical-only cells stay out of every count.
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

set ::measure_report $::env(MEASURE_REPORT)
