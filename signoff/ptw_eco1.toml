include = ["signoff/ptw.limits.toml", "signoff/bumps.toml", "signoff/ptw.common.toml", "signoff/ptw_eco1.except.toml"]
name = "ptw-eco1"
design = "$build/eco1/src/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/ptw.v"
def = "$build/eco1/final/ptw.def"
gds = "$build/eco1/final/ptw.gds"

# the routed database of release 1.0; only the patch's own cells and nets may differ
[frozen]
start = "$build/final/ptw.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# targets of the ECO, set from its plan: twice the estimated cells, no released cell moved
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
