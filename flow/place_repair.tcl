# SETUP REPAIR ON THE LEGAL PLACEMENT
# The placed database goes to the clock tree with its long paths already
# repaired under placement wires. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
