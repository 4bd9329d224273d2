# Chestnut-EBU at 1.41 GHz (709 ps)
include = ["signoff/ebu.limits.toml", "signoff/ebu_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/ebu_func.sdc"]
vars = { CLK_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/ebu_shift.sdc"]
vars = { CLK_PERIOD = "709" }
