# bpc_top_125 after the beam_off ECO
include = ["signoff/bpc_top_125.limits.toml", "signoff/bpc_top.power.toml", "signoff/bpc_top_beam_off.implementation.toml"]

[[mode]]
name = "func"
sdc = ["build/beam_off/root/constraints/bpc_top.func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["build/beam_off/root/constraints/bpc_top.shift.sdc"]
vars = { CORE_PERIOD = "8.0" }

# The power and IR drop of this grade come from the workload made for 8.0 ns.
[power]
workload = "+test=workload_125 +period_ns=8.0"
