# CLOCK WIRE ESTIMATE
# Clock nets are routed on M5 to M7, so the tree is planned with the
# resistance of M5 rather than the platform's clock estimate, which is more
# than twice as high.
set_wire_rc -clock -layer M5

# CLOCK ROUTING RULE
# The width tables of M5 to M7 allow no double width (M5 steps from 0.024 to
# 0.12 um), and the router writes such wires at the least width without the
# rule's spacing. The rule therefore doubles the spacing alone.
create_ndr -name ncs_clock -spacing {M5:M7 *2}
