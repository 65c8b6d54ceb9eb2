set clk_period 5000
set pclk_period 5000

set scan_shift 1
set core_input_budget 2000
set core_output_budget 2000
set apb_budget 2000
set scan_share 0.4

source [file join [file dirname [info script]] ncs_common.sdc]
