#!/usr/bin/env bash
set -uo pipefail
folder=$1
shift
mkdir -p "$folder"
printf '%s\n' "$@" > "$folder/files.f"

status=0
run() {
    local name=$1
    shift
    local log="$folder/$name.log"
    local start=$SECONDS
    timeout 900 poppy sim -f "$folder/files.f" --top llc_slice_tb --threads 4 --build-threads 4 "$@" \
        +test=reset_check +period_ns=0.943 > "$log" 2>&1
    local code=$?
    local last
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [[ $code -eq 0 && $last == "BENCH PASS"* ]] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-36s PASS %6d s\n' "four_state:$name" $((SECONDS - start))
    else
        printf '%-36s FAIL %6d s (exit %d)\n' "four_state:$name" $((SECONDS - start)) "$code"
        grep -m 6 -i -e 'BENCH FAIL' -e 'error' "$log" | sed 's/^/    /'
        status=1
    fi
}

run unknown_start --seed 1
run random_start --seed 2 --two-state=random:2 --two-state-module llc_slice
exit $status
