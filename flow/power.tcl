source flow/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, an M5 and M6 mesh, and M8 and M9 straps that carry power only. The chip's bumps land on
# the M9 straps, which are the block's supply pins, and M8 and M9 are dense so that every bump pad covers at
# least two straps of its rail. M6 and M8 run the same way, so narrow M7 straps carry the via stacks
# between them; they are centred in the core, so that neither edge lacks one.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing than the default via arrays on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAMs draw most of the block's current through their M4 supply bars, and the one pair of V5 cuts at
# each M5 and M6 crossing was the largest drop. Over each macro, M5 straps every 1.08 um multiply those
# crossings, and M7 straps every 5.4 um take the current up to M8 near where it enters M6. The offset keeps
# the outer M5 straps at least 0.4 um from both edges of either macro, clear of the pin column. No halo:
# with one, the core's M5 straps stop short of the rails beside the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.9
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
flow_note "supply pins connected: [check_supplies]"

write_db $::env(FLOW_OUT)
