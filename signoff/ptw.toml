include = ["signoff/ptw.limits.toml", "signoff/bumps.toml", "signoff/ptw.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/ptw.v"
def = "$build/final/ptw.def"
gds = "$build/final/ptw.gds"
