# bpc_top at 125 MHz
include = ["signoff/bpc_top_125.limits.toml", "signoff/bpc_top.power.toml", "signoff/bpc_top.implementation.toml"]

[vars]
partition_run = "bpc_quad_125"

[[mode]]
name = "func"
sdc = ["constraints/bpc_top.func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_top.shift.sdc"]
vars = { CORE_PERIOD = "8.0" }

# The power and IR drop of this grade come from the workload made for 8.0 ns.
[power]
workload = "+test=workload_125 +period_ns=8.0"
