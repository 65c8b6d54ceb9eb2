source $::env(NCS_ROOT)/flow/final_layers.tcl
source $::env(NCS_ROOT)/flow/leakage_recovery.tcl
