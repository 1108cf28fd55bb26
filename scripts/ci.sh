#!/bin/bash
# the checks of every landing
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
source scripts/steps.sh

# function: lock, design, bench, coverage and mutants by the sign-off command
step function signoff run signoff/ptw_1000.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
# the 850 MHz grade's configuration and design file
step design-850 signoff run signoff/ptw.toml --only lock,design --out build/signoff/ci_design_850

# four-state simulation of the RTL
step four-state make four-state

# virus activity at the walkers and the macros
step virus-macros make virus-macros

# the register unit's answer across a short core reset
step regs-answer make regs-answer

# flow through global placement, with its setup, floorplan, equivalence and early checks
step setup-check make setup-check
step check-floorplan make check-floorplan
step equivalence make equivalence
step early make early

# own checks fail on their bad inputs
step check-cases make check-cases
step scan-shift make scan-shift SCAN_NETLIST=build/place/ptw.v
step check-cases-sim make check-cases-sim SCAN_NETLIST=build/place/ptw.v
step check-cases-hold make check-cases-hold
step check-cases-regs make check-cases-regs

summary ci
