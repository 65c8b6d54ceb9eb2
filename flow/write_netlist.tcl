read_db $::env(NCS_ODB)
write_verilog $::env(NCS_NETLIST)
