# bpc_top at 125 MHz
include = ["signoff/bpc_top_125.limits.toml", "signoff/bpc_top.power.toml", "signoff/bpc_top.implementation.toml"]

[[mode]]
name = "func"
sdc = ["constraints/bpc_top.func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_top.shift.sdc"]
vars = { CORE_PERIOD = "8.0" }
