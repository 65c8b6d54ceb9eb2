# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# MODE
if {!$scan_shift} {
  # Functional mode never shifts, so the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {clk pclk}]
set data_inputs [get_ports {rst_n presetn fe_* rpt_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# FRONT END AND REPORT STREAM (clk)
set core_inputs [get_ports {fe_valid fe_data[*] fe_subframe rpt_ready}]
set core_outputs [get_ports {rpt_valid rpt_data[*] irq}]
set_input_delay {*}$core_edge -max $core_input_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_output_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on pclk. The enable is timed from
# clk alone, and its paths into the pclk flops take the bound of the crossings.
set core_scan_budget [expr {$scan_share * $clk_period}]
set apb_scan_budget [expr {$scan_share * $pclk_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn are asserted asynchronously and sampled by two plain flops in their own domain.
# One clk period bounds the path to the first flop, and hold is not checked on it.
set reset_ports [get_ports {rst_n presetn}]
set reset_budget [expr {$scan_shift ? $scan_share * $clk_period : 0}]
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max $reset_budget [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]
# Asynchronous reset ports, bounded to one clk period into their synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# Asynchronous reset ports have no hold relation to either clock.
set_false_path -hold -from $reset_ports

# CROSSINGS
# The APB handshake levels (bridge_req, bridge_ack, core_reset_flag and its ack) enter two-stage
# synchronizers, and the address, data and response they qualify are held while the level is high.
# One clk period bounds every path from pclk to clk so that the data settle before the level is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound holds from clk to pclk for the acknowledge, the read data and the reset flag.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so no hold relation exists across the handshake from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
