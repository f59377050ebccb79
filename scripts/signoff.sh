#!/usr/bin/env bash
# Release build. By default release 1.4: release 1.2's and 1.3's layouts are rebuilt and compared
# with their recorded digests, the spare stages and the metal-only ECO follow, the sign-off
# command judges release 1.4's three configurations, and the project's own checks run on the
# layouts handed off. With the argument 'earlier', release 1.2's and 1.3's sign-offs and own
# checks run on those rebuilt layouts instead. Every step runs, and the script fails if any did.
set -u
cd "$(dirname "$0")/.."

which=${1:-release}
out=build/release
[ "$which" = earlier ] && out=build/release_earlier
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
    echo "$which: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# EARLIER RELEASES
# Release 1.2's bank and slice and release 1.3's ECO, as make rebuilds them.
step bank-layout make final-bank abstract-bank THREADS="$threads"

if [ "$which" = earlier ]; then
    step signoff-bank signoff run --record -j 8 signoff/bank.toml &
    bank_signoff=$!
    step slice-layout make final-slice THREADS="$threads" &&
    step handoff make handoff THREADS="$threads" &&
    step eco-layout make eco-slice THREADS="$threads" &&
    step eco-handoff make eco-handoff THREADS="$threads"
    wait $bank_signoff
    step signoff-slice signoff run --record -j 10 signoff/slice.toml
    step signoff-eco signoff run --record -j 10 signoff/slice_eco.toml
    step check-floorplan make check-floorplan check-floorplan-slice
    step scan-shift-bank make scan-shift-bank
    step netlist-sims make netlist-sims
    step flat-timing make flat-timing
    step clock-levels make clock-levels
    step slew-check make slew-check slew-check-case
    step vt-share make vt-share
    step eco-checks make eco-checks
    summary bank-layout slice-layout handoff eco-layout eco-handoff signoff-bank signoff-slice signoff-eco \
        check-floorplan scan-shift-bank netlist-sims flat-timing clock-levels slew-check vt-share eco-checks
    exit $?
fi

# RELEASE 1.4
# The bank with spares is signed off while the slices are laid out. One whole sign-off runs at
# a time after that.
step spare-bank make spare-bank THREADS="$threads"
step signoff-bank-spare signoff run --record -j 8 signoff/bank_spare.toml &
bank_signoff=$!
step slice-layout make final-slice THREADS="$threads" &&
step eco-layout make eco-slice THREADS="$threads" &&
step recorded-layouts python3 scripts/layout_digest.py --check eco/recorded_layouts.txt &&
step spare-slice make spare-slice spare-handoff THREADS="$threads" &&
step metal-layout make metal-slice metal-repeat metal-handoff THREADS="$threads"
wait $bank_signoff

step signoff-slice-spare signoff run --record -j 10 signoff/slice_spare.toml
step signoff-metal signoff run --record -j 10 signoff/slice_metal.toml

# OWN CHECKS
step check-floorplan make check-floorplan check-floorplan-slice
step spare-checks make spare-checks
step metal-checks make metal-checks
summary bank-layout spare-bank slice-layout eco-layout recorded-layouts spare-slice metal-layout signoff-bank-spare \
    signoff-slice-spare signoff-metal check-floorplan spare-checks metal-checks
