set clk_period 940
set pclk_period 10000

set scan_shift 0
set core_input_budget 420
set core_output_budget 375
set apb_budget 4500
set scan_share 0.4

source [file join [file dirname [info script]] ncs_common.sdc]
