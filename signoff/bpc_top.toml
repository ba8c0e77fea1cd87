# bpc_top at 117.5 MHz
include = ["signoff/bpc_top.limits.toml", "signoff/bpc_top.power.toml", "signoff/bpc_top.implementation.toml"]

[vars]
partition_run = "bpc_quad"

[[mode]]
name = "func"
sdc = ["constraints/bpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpc_top.shift.sdc"]
