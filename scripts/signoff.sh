#!/bin/bash
# a build from synthesis to GDS and views, the whole sign-off run, and the own checks, for release 1.0 and then ECO 1
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_steps
source scripts/steps.sh

# layout and views
step layout make finish gds bumps
step views make views
step macro-libs make macro-libs

# the sign-off command, every check
step signoff signoff run signoff/ptw.toml --out build/signoff/ptw --record
step ir-maps make ir-maps

# own checks on the final layout and the RTL
step four-state make four-state
step virus-macros make virus-macros
step scan-shift make scan-shift SCAN_NETLIST=build/final/ptw.v
step clock-skew make clock-skew
step vt-mix make vt-mix
step model-compare make model-compare
step check-placed make check-placed

# own checks fail on their bad inputs
step check-cases make check-cases
step check-backend-cases make check-backend-cases
step check-cases-sim make check-cases-sim SCAN_NETLIST=build/final/ptw.v

# ECO 1 on the released routed database: patch, layout and views
step eco1-patch make eco1-patch eco1-synth eco1-design
step eco1-check-except make eco1-check-except
step eco1-layout make eco1-layout eco1-gds
step eco1-views make eco1-views

# the sign-off command on the ECO's configuration, every check
step eco1-signoff signoff run signoff/ptw_eco1.toml --out build/signoff/ptw-eco1 --record
step eco1-ir-maps make ir-maps SIGNOFF_OUT=build/signoff/ptw-eco1 IR_MAP_PREFIX=runs/eco1_ir

# own checks on the ECO layout and its patched RTL
step eco1-four-state make eco1-four-state
step eco1-virus-macros make eco1-virus-macros
step eco1-a21-frozen make eco1-a21-frozen
step eco1-scan-shift make eco1-scan-shift
step eco1-clock-skew make eco1-clock-skew
step eco1-vt-mix make eco1-vt-mix
step eco1-model-compare make eco1-model-compare
step eco1-check-placed make eco1-check-placed
step eco1-check-abstract make eco1-check-abstract
step eco1-check-cases make eco1-check-cases
step eco1-check-cases-sim make check-cases-sim SCAN_NETLIST=build/eco1/final/ptw.v CHECKS=build/eco1/checks

summary signoff
