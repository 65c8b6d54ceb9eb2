# The layout is timed with scan_en free, unlike the functional sign-off mode,
# so that the scan enable tree and the shift paths get repaired as well.
unset_case_analysis [get_ports scan_en]

# scan_en only changes in shift, where its paths have 3 ns at 200 MHz. Here it
# is held to one core period from the mean clock arrival instead of the scan
# ports' 40%, because at 833 ps that share leaves its tree to the pclk flops
# as the worst path of the layout.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
