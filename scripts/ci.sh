#!/usr/bin/env bash
# Landing checks in three lanes side by side: the slice's bench and mutants, the bank's with
# the saturation test of ERRORS, and the bank flow with early sign-off of both levels and the port
# check of the synthesized slice. Every step runs, and the script fails if any step did.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo "$name $status $((SECONDS - start))" > "$out/$name.status"
    return $status
}

# LANES
(
    step lock signoff lock
    step slice-bench signoff run -j 4 signoff/slice.toml --only lock,design,bench,coverage,mutants --out "$out/slice-bench"
) &
(
    step bank-bench signoff run -j 4 signoff/bank.toml --only lock,design,bench,mutants --out "$out/bank-bench"
    step errors-bench make errors-bench
) &
(
    step flow make ci-flow BANK_STAGE=3_4_placed THREADS=6 &&
    step bank-early signoff run -j 6 signoff/bank.toml --early build/flow/bank/3_4_placed.def --out "$out/bank-early"
    step slice-early bash -c "make abstract-bank synth-slice BANK_STAGE=3_4_placed SLICE_BANK=build/flow/bank THREADS=6 && signoff run -j 6 signoff/slice.toml -D bank=build/flow/bank -D bank_slow=build/flow/bank/llc_bank_ss.lib -D bank_typical=build/flow/bank/llc_bank_tt.lib -D bank_fast=build/flow/bank/llc_bank_ff.lib --early build/synth/slice/netlist.v --out $out/slice-early"
    step ports make check-port-endpoints check-port-endpoints-case BANK_STAGE=3_4_placed SLICE_BANK=build/flow/bank THREADS=6
) &
wait

# SUMMARY
passed=0
failed=0
for name in lock slice-bench bank-bench errors-bench flow bank-early slice-early ports; do
    if [ ! -f "$out/$name.status" ]; then
        echo "$name: did not run"
        failed=$((failed + 1))
        continue
    fi
    read -r _ status seconds < "$out/$name.status"
    grep -E '^(PASS|FAIL|SIGNOFF|CHECK|CI|PORT CHECK)' "$out/$name.log" | tail -4 | sed 's/^/    /'
    echo "$name: exit $status, $seconds s"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
