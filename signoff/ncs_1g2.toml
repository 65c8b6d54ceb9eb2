include = ["signoff/ncs_1g2.limits.toml", "signoff/ncs_common.toml"]
design = "design_1g2.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ncs_func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_shift.sdc"]

# FAULTS
# context_request_twice is planted at the 1.064 GHz grade only: at 833 ps the
# core reset run no longer releases the reset inside the 7-cycle window in
# which the fault shows, and the bench is held fixed (doc/checks.rst).
