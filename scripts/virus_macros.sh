#!/bin/sh
set -u

fail() {
    echo "VIRUS MACROS ERROR $*"
    exit 1
}

case "${1:-}" in

# the real run: the window was measured, every figure met its bound and the bench passed
judge)
    log=$2
    status=$3
    test -s "$log" || fail "no simulation log $log"
    grep -E '^FIGURE virus_|^ERROR' "$log" | head -30
    test "$status" -eq 0 || fail "simulator exit $status"
    grep -q '^VIRUS PROBE DONE' "$log" || fail "the virus window was not measured"
    test "$(grep -c '^FIGURE virus_\(walkers_busy\|access_\)' "$log")" -eq 10 || fail "not every walker and macro figure printed"
    grep -q -E '^ERROR|^BENCH FAIL' "$log" && fail "errors in $log"
    grep -q '^BENCH PASS' "$log" || fail "the bench did not pass"
    echo "VIRUS MACROS PASS"
    ;;

# a bad case: the run must fail, and for the reason the case plants
expect)
    log=$2
    pattern=$3
    test -s "$log" || fail "no simulation log $log"
    grep -q '^BENCH PASS' "$log" && fail "$log: the run passed, but must fail"
    grep -m 1 -F -- "$pattern" "$log" || fail "$log: failed, but without '$pattern'"
    ;;

*)
    fail "usage: virus_macros.sh judge LOG STATUS | expect LOG PATTERN"
    ;;
esac
