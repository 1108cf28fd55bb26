#!/bin/sh
set -u

fail() {
    echo "FOUR-STATE ERROR $*"
    exit 1
}

case "${1:-}" in

# a bad case: the RTL copied under the build folder with the case's patch applied
patch)
    case_dir=$2
    out=$3
    test -f "$case_dir/rtl.patch" || fail "no patch in $case_dir"
    mkdir -p "$out/rtl" || fail "cannot make $out/rtl"
    cp rtl/*.v "$out/rtl/" || fail "cannot copy the RTL"
    (cd "$out" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet) < "$case_dir/rtl.patch" \
        || fail "$case_dir/rtl.patch no longer applies to the RTL"
    ;;

# the real RTL: the run ends, no control output was unknown, and the traffic went through
judge)
    log=$2
    status=$3
    test -s "$log" || fail "no simulation log $log"
    grep -m 10 -E '^ERROR|XCHECK stopped' "$log"
    counts=$(grep -m 1 -E '^XCHECK reads [0-9]+ beats [0-9]+ replies [0-9]+ acks [0-9]+ apb [0-9]+$' "$log")
    test "$status" -eq 0 || fail "simulator exit $status"
    grep -q -E '^ERROR' "$log" && fail "errors in $log"
    grep -q '^XCHECK DONE' "$log" || fail "the run did not finish"
    test -n "$counts" || fail "no traffic counts in $log"
    set -- $counts
    test "$3" -ge 4 -a "$5" -ge 4 -a "$7" -ge 2 -a "$9" -ge 2 -a "${11}" -ge 5 \
        || fail "too little traffic: $counts"
    echo "FOUR-STATE PASS: $counts"
    ;;

# a bad case: the run must fail, and for the reason the case plants
expect)
    log=$2
    status=$3
    pattern=$4
    test -s "$log" || fail "no simulation log $log"
    test "$status" -ne 0 || fail "$log: the run passed, but must fail"
    grep -m 1 -F -- "$pattern" "$log" || fail "$log: failed, but without '$pattern'"
    ;;

*)
    fail "usage: four_state.sh patch CASE OUT | judge LOG STATUS | expect LOG STATUS PATTERN"
    ;;
esac
