include = ["signoff/ncs.limits.toml", "signoff/ncs_common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ncs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_shift.sdc"]

# FAULTS
# A context request taken twice shows only when its second acknowledge meets
# the next context read, which the core reset run arranges with an APB reset.
# The run sets that meeting in a window of 7 clk cycles counted from a pclk
# edge, so it holds at this grade's clock only.
[[fault]]
name = "context_request_twice"
patch = "tests/faults/context_request_twice.patch"
fails = "bench"
