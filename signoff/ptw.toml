include = ["signoff/ptw.limits.toml", "signoff/bumps.toml", "signoff/ptw.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/ptw.v"
def = "$build/final/ptw.def"
gds = "$build/final/ptw.gds"

# release 1.2 goals, from the hold, area and power recovery plan
[[goal]]
figure = "cell_area_um2"
max = 10700

[[goal]]
figure = "power_mw"
max = 45.6

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100
