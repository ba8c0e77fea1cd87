# bpc_quad after the beam_off ECO
include = ["signoff/bpc_quad.limits.toml", "signoff/bpc_quad_beam_off.implementation.toml"]

[[mode]]
name = "func"
sdc = ["build/beam_off/root/constraints/bpc_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/beam_off/root/constraints/bpc_quad.shift.sdc"]
