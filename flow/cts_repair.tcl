# CLOCK ROUTING RULE
assign_ndr -ndr ncs_clock -all_clocks

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register arrival once the tree stands, so
# the constraints are read again. The layout keeps scan_en free.
set ::clock_tree_built 1
source $::env(NCS_FUNC_SDC)
source $::env(NCS_ROOT)/flow/scan_enable.tcl
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
