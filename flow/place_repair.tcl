# PORT BUFFERS
# Every data port gets a buffer of its own, held against repair, because a
# port that met logic directly was folded into an AND gate by an earlier
# repair and sign-off wants a buffer at each port.
buffer_ports -inputs -outputs
foreach port [get_ports -filter "direction == input || direction == output"] {
  set name [get_name $port]
  if {$name eq "clk" || $name eq "pclk"} continue
  set_dont_touch [get_nets -of_objects $port]
}
detailed_placement

# SETUP REPAIR ON THE LEGAL PLACEMENT
# The placed database goes to the clock tree with its long paths already
# repaired under placement wires. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
