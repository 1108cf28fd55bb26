include = ["signoff/ptw.limits.toml", "signoff/bumps.toml", "signoff/ptw.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/ptw.v"
def = "$build/final/ptw.def"
gds = "$build/final/ptw.gds"

# the 850 MHz grade's core period, on the layout built for 1,000 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
