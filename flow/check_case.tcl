source flow/checks.tcl

# DESIGN
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(CASE_DEF)

# CHECK
switch $::env(CASE_CHECK) {
  constraints {
    read_constraints $::env(CASE_SDC)
    check_constrained $::env(CASE_REPORT)
  }
  ports {
    read_constraints $::env(CASE_SDC)
    check_port_buffers
  }
  macros {
    check_macros
  }
  supplies {
    check_supplies
  }
  default {
    error "check: no check named $::env(CASE_CHECK)"
  }
}
puts "check: $::env(CASE_CHECK) passed"
