include = ["signoff/ncs.limits.toml", "signoff/ncs_common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ncs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_shift.sdc"]
