#!/usr/bin/env bash
# Release build: the bank and its spare stage, the slice with the bank with spares placed in it
# and its spare stage, the sign-off of both levels, and the project's own checks on the layouts
# handed off. Every step runs, and the script fails if any did.
set -u
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
rm -f "$out"/*.status
threads=${THREADS:-8}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo "$name $status $((SECONDS - start))" > "$out/$name.status"
    tail -3 "$out/$name.log" | sed 's/^/    /'
    return $status
}

summary() {
    local passed=0
    local failed=0
    for name in "$@"; do
        if [ ! -f "$out/$name.status" ]; then
            echo "$name: did not run"
            failed=$((failed + 1))
            continue
        fi
        read -r _ status seconds < "$out/$name.status"
        echo "$name: exit $status, $seconds s"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    echo "release: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# LAYOUTS
# The bank with spares is signed off while the slice is laid out. One whole sign-off runs at a
# time after that.
step bank-layout make final-bank abstract-bank THREADS="$threads" &&
step spare-bank make spare-bank THREADS="$threads"
step signoff-bank signoff run --record -j 8 signoff/bank_spare.toml &
bank_signoff=$!
# The slice is laid out from release 1.5's netlist and brought to rtl/ by the held-read step;
# sign-off compares it with the netlist of rtl/, which synth-slice builds.
step slice-layout make synth-slice final-slice held-read-slice THREADS="$threads" &&
step spare-slice make spare-slice handoff THREADS="$threads"
wait $bank_signoff

step signoff-slice signoff run --record -j 10 signoff/slice_spare.toml

# OWN CHECKS
step check-floorplan make check-floorplan check-floorplan-slice
step release-checks make release-checks
summary bank-layout spare-bank slice-layout spare-slice signoff-bank signoff-slice check-floorplan release-checks
