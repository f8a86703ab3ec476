create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 100 [get_ports data_in]
# data_out has no output delay
