source /opt/signoff/sdc.tcl

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# every clock mux selects scan_clk
set_case_analysis 1 [get_ports scan_en] ;# scan flops load SI, clock gates are held open
set_case_analysis 0 [get_ports {core_clk mem_clk apb_clk}] ;# the tester holds the functional clocks low in shift

# SCAN CHAINS
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds or drives every other pin against scan_clk.
set held_in [get_ports {in_valid in_data[*] in_flow[*] in_seq[*] in_start in_end in_bytes[*] out_ready axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set held_out [get_ports {in_ready out_valid out_data[*] out_flow[*] out_start out_end out_bytes[*] out_gap axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $held_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $held_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $held_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $held_out

# RESETS
# Each reset asserts asynchronously and is released through reset_sync, so it is bounded like a crossing.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n mem_rst_n apb_rst_n}] ;# asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n apb_rst_n}] ;# release is sampled by the synchronizer
