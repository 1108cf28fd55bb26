#!/bin/bash
# the checks of every landing
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
source scripts/steps.sh

# function: lock, design and bench of the released sources by the sign-off command
step function signoff run signoff/ptw.toml --only lock,design,bench --out build/signoff/ci_function

# function checks of ECO 1 on its patched copy: lock, design, bench, coverage and mutants
step eco1-function make eco1-function

# four-state simulation of the RTL
step four-state make four-state

# virus activity at the walkers and the macros
step virus-macros make virus-macros

# both on the patched copy of ECO 1
step eco1-four-state make eco1-four-state
step eco1-virus-macros make eco1-virus-macros

# the ECO's bench case on the frozen RTL reports the second read that ECO 1 removes
step eco1-a21-frozen make eco1-a21-frozen

# flow through global placement, with its setup, floorplan, equivalence and early checks
step setup-check make setup-check
step check-floorplan make check-floorplan
step equivalence make equivalence
step early make early

# own checks fail on their bad inputs
step check-cases make check-cases
step scan-shift make scan-shift SCAN_NETLIST=build/place/ptw.v
step check-cases-sim make check-cases-sim SCAN_NETLIST=build/place/ptw.v

summary ci
