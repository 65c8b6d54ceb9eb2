# ROUTED NETLIST AND PARASITICS
source [file join [file dirname [info script]] lefs.tcl]
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
