create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
