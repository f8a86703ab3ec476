# Read after the functional constraints. Placement and repair see both modes at once, so that shift paths
# across the functional domains get their hold repair too.

# MODE
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# scan_clk and the functional clocks share each tree behind its clock mux, never at the same time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk mem_clk apb_clk}]

# SCAN CHAINS
# scan_en gets a shift-mode budget here, so that its buffer tree is timed.
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay [get_ports {scan_out[*]}]
