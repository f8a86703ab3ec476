# Run as: gatesyn tools/synth.tcl, from the project's root, with the variables that tools/tools.mk exports.

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin and scan flops themselves stay out: the layout swaps every flop for its SDFH twin.
# Small cells are barred as in the kit's platform, latches are left to the scan lockups, and SLVT is kept off
# every sequential cell.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG*
  DHL* DLL*
  DFF*_ASAP7_75t_SL
}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# RESULTS
report_results
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
