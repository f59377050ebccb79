#!/usr/bin/env bash
# Release build: both levels from the committed files to GDS, the ECO on the slice, the sign-off
# command at each level and on the ECO, then the project's own checks on the final netlists and
# layouts of release 1.2 and of the ECO. Every step runs, and the script
# fails if any step did.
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

# LAYOUT AND SIGN-OFF
# The slice is laid out while the bank is signed off. One whole sign-off runs at a time, the
# bank's first, because its passing run is what the slice's levels check reads.
step bank-layout make final-bank abstract-bank THREADS="$threads"
step signoff-bank signoff run --record -j 8 signoff/bank.toml &
bank_signoff=$!
step slice-layout make final-slice THREADS="$threads" &&
step handoff make handoff THREADS="$threads"
wait $bank_signoff

# The slice's run compares the committed hand-off views with those built just before.
step signoff-slice signoff run --record -j 10 signoff/slice.toml

# ECO
# The counter clear on release 1.2's routed slice, built twice, with its views and sign-off.
step eco-layout make eco-slice THREADS="$threads" &&
step eco-repeat make eco-repeat THREADS="$threads" &&
step eco-handoff make eco-handoff THREADS="$threads" &&
step signoff-eco signoff run --record -j 10 signoff/slice_eco.toml

# OWN CHECKS
step check-floorplan make check-floorplan check-floorplan-slice
step scan-shift-bank make scan-shift-bank
step netlist-sims make netlist-sims
step flat-timing make flat-timing
step clock-levels make clock-levels
step slew-check make slew-check slew-check-case
step vt-share make vt-share
step cell-breakdown make cell-breakdown
step eco-checks make eco-checks

# SUMMARY
passed=0
failed=0
for name in bank-layout slice-layout handoff signoff-bank signoff-slice eco-layout eco-repeat eco-handoff signoff-eco check-floorplan scan-shift-bank netlist-sims flat-timing clock-levels slew-check vt-share cell-breakdown eco-checks; do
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
