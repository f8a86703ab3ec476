create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {core_clk mem_clk apb_clk}]
