create_clock -name clk -period 940 [get_ports clk]
