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

# FUNCTIONAL PORTS
# Each port keeps its functional budget and gets its shift budget beside it, so that repair sees both. In
# shift the APB flops are clocked after the mean scan_clk arrival, and their inputs missed hold when only
# the functional view was repaired.
set held_in [get_ports {in_valid in_data[*] in_flow[*] in_seq[*] in_start in_end in_bytes[*] out_ready axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set held_out [get_ports {in_ready out_valid out_data[*] out_flow[*] out_start out_end out_bytes[*] out_gap axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 -add_delay $held_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $held_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 -add_delay $held_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $held_out
