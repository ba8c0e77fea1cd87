# bpc_quad_125 after the beam_off ECO
include = ["signoff/bpc_quad_125.limits.toml", "signoff/bpc_quad_beam_off.implementation.toml"]

[[mode]]
name = "func"
sdc = ["build/beam_off/root/constraints/bpc_quad.func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["build/beam_off/root/constraints/bpc_quad.shift.sdc"]
vars = { CORE_PERIOD = "8.0" }

# The power and IR drop of this grade come from the workload made for 8.0 ns.
[power]
workload = "+test=workload_125 +period_ns=8.0"
