# bpc_top after the beam_off ECO
include = ["signoff/bpc_top.limits.toml", "signoff/bpc_top.power.toml", "signoff/bpc_top_beam_off.implementation.toml"]

[[mode]]
name = "func"
sdc = ["build/beam_off/root/constraints/bpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/beam_off/root/constraints/bpc_top.shift.sdc"]
