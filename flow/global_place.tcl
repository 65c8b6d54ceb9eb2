# AFTER GLOBAL PLACEMENT
source $::env(NCS_ROOT)/flow/scan_stitch.tcl
source $::env(NCS_ROOT)/flow/lane_straps.tcl
