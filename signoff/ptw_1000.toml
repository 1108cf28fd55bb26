include = ["signoff/ptw_1000.limits.toml", "signoff/bumps.toml", "signoff/ptw.common.toml"]
design = "designs/ptw_1000.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/ptw.v"
def = "$build/final/ptw.def"
gds = "$build/final/ptw.gds"

# the constraints' own core period, 1,000 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.3 targets, from the 1,000 MHz grade plan
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "cell_area_um2"
max = 11600

[[goal]]
figure = "power_mw"
max = 55.0
