#!/bin/bash
# a build from synthesis to GDS and views, the whole sign-off run, and the own checks
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_steps
source scripts/steps.sh

# layout and views
step layout make finish gds bumps
step views make views
step macro-libs make macro-libs

# own checks on the final layout and the RTL, beside the sign-off runs, which
# they do not read; they keep their own step logs and counts
own_checks() {
  log_dir=build/signoff_own
  source scripts/steps.sh
  # own checks on the final layout and the RTL
  step four-state make four-state
  step virus-macros make virus-macros
  step regs-answer make regs-answer
  step scan-shift make scan-shift SCAN_NETLIST=build/final/ptw.v
  step clock-skew make clock-skew
  step vt-mix make vt-mix
  step hold-buffers make hold-buffers
  step model-compare make model-compare
  step check-placed make check-placed
  # the reset run on the synthesized and final netlists, in place of the sign-off command's netlist simulation of it
  step reset-synth make reset-netlist RESET_NETLIST=build/synth/ptw.v RESET_OUT=build/checks/reset_synth
  step reset-final make reset-netlist

  # own checks fail on their bad inputs
  step check-cases make check-cases
  step check-backend-cases make check-backend-cases
  step check-cases-sim make check-cases-sim SCAN_NETLIST=build/final/ptw.v
  step check-cases-hold make check-cases-hold
  step check-cases-reset make check-cases-reset
  step check-cases-regs make check-cases-regs
  summary own-checks
}
own_checks > build/signoff_own.log 2>&1 &
own_pid=$!

# the sign-off command, every check, for each grade on the one layout, one run at a time
step signoff-1000 signoff run signoff/ptw_1000.toml --out build/signoff/ptw_1000 --record
step signoff-850 signoff run signoff/ptw.toml --out build/signoff/ptw --record
step ir-maps make ir-maps

# the own checks' result: each of their steps, then their count as one step
wait_own() {
  wait "$own_pid"
  local rc=$?
  return $rc
}
step own-checks wait_own
cat build/signoff_own.log

summary signoff
