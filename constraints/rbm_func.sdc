source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28.29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MEM_CLK
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
set_clock_uncertainty -setup 37.5 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# APB_CLK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# every clock mux selects its functional clock
set_case_analysis 0 [get_ports scan_en] ;# scan flops load D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_clk] ;# the tester holds scan_clk low in functional mode

# INGRESS
set ingress_in [get_ports {in_valid in_data[*] in_flow[*] in_seq[*] in_start in_end in_bytes[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 425 $ingress_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $ingress_in
set_output_delay {*}[at_mean_arrival core_clk] -max 425 [get_ports in_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports in_ready]

# EGRESS
set egress_out [get_ports {out_valid out_data[*] out_flow[*] out_start out_end out_bytes[*] out_gap}]
set_input_delay {*}[at_mean_arrival core_clk] -max 375 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports out_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max 375 $egress_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $egress_out

# AXI4 MASTER
set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}[at_mean_arrival mem_clk] -max 690 $axi_in
set_input_delay {*}[at_mean_arrival mem_clk] -min 0 $axi_in
set_output_delay {*}[at_mean_arrival mem_clk] -max 690 $axi_out
set_output_delay {*}[at_mean_arrival mem_clk] -min 0 $axi_out

# APB4 SLAVE
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_in
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_in
set_output_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_out
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_out

# RESETS
# Each reset asserts asynchronously and is released through reset_sync, so it is bounded like a crossing.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n mem_rst_n apb_rst_n}] ;# asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n apb_rst_n}] ;# release is sampled by the synchronizer

# TEST PORTS
# Scan data still moves in functional mode. Each chain end is timed against the clock of the flops at that
# end, so that no endpoint stays open and no chain end is a crossing. The flow fixes the split: chains 0 to
# 4 are core flops, chain 4 ending on the APB segment behind its lockup latch, and chains 5 to 7 are mem
# flops. Every end keeps the budget of the tester's scan pins, 471 ps, half the core_clk period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set mem_scan_in [get_ports {scan_in[5] scan_in[6] scan_in[7]}]
set mem_scan_out [get_ports {scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 471 $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max 471 $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_output_delay {*}[at_mean_arrival apb_clk] -max 471 [get_ports {scan_out[4]}]
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_out[4]}]
set_input_delay {*}[at_mean_arrival mem_clk] -max 471 $mem_scan_in
set_input_delay {*}[at_mean_arrival mem_clk] -min 0 $mem_scan_in
set_output_delay {*}[at_mean_arrival mem_clk] -max 471 $mem_scan_out
set_output_delay {*}[at_mean_arrival mem_clk] -min 0 $mem_scan_out

# CROSSINGS
# Every crossing passes a synchronizer or a Gray-coded FIFO. Each is bounded by the faster clock's period, so a
# word settles within one cycle, and hold between unrelated clocks is not checked. No path runs between
# mem_clk and apb_clk, so that pair has no bound.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks mem_clk] ;# spill FIFOs, core reset status
set_max_delay -ignore_clock_latency 943 -from [get_clocks mem_clk] -to [get_clocks core_clk] ;# spill FIFOs, mem reset status
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# register acknowledge and read data
set_max_delay -ignore_clock_latency 943 -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# register request, address and data
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# asynchronous clocks
