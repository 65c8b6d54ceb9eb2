# Functional mode of the 1.2 GHz grade: the core clock at 833 ps, every other
# figure as in ncs_func.sdc (1.064 GHz grade). The layout closes on this one.
set clk_period 833
set pclk_period 10000

set scan_shift 0
set core_input_budget 420
set core_output_budget 375
set apb_budget 4500
set scan_share 0.4

source [file join [file dirname [info script]] ncs_common.sdc]
