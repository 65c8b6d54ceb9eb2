include = ["signoff/ncs_1g2.limits.toml", "signoff/ncs_common.toml"]
design = "design_1g2.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ncs_func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_shift.sdc"]
