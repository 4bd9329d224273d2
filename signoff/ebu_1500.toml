# Chestnut-EBU at 1.5 GHz (667 ps), on the same layout
include = ["signoff/ebu_1500.limits.toml", "signoff/ebu_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/ebu_func.sdc"]
vars = { CLK_PERIOD = "667" }

[[mode]]
name = "shift"
sdc = ["constraints/ebu_shift.sdc"]
vars = { CLK_PERIOD = "667" }

# The workload's activity at this grade's core period
[power]
workload = "+test=workload +seed=1 +period_ns=0.667"
