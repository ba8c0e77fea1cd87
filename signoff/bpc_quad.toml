# bpc_quad at 117.5 MHz
include = ["signoff/bpc_quad.limits.toml", "signoff/bpc_quad.implementation.toml"]

[[mode]]
name = "func"
sdc = ["constraints/bpc_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpc_quad.shift.sdc"]
