#!/usr/bin/env bash
set -uo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: netsim_run.sh LOG FILE_LIST TOP [PLUSARG...]" >&2
    exit 2
fi
log=$1
list=$2
top=$3
shift 3
# The simulator is the command in NETSIM_SIM, called with a file list, the top and plusargs.
if [[ -z ${NETSIM_SIM:-} ]]; then
    echo "netsim_run: NETSIM_SIM names no simulator" >&2
    exit 2
fi
if [[ ! -s $list ]]; then
    echo "netsim_run: no file list $list" >&2
    exit 2
fi
while read -r file; do
    if [[ ! -f $file ]]; then
        echo "netsim_run: $file is missing" >&2
        exit 2
    fi
done < "$list"

# RUN
start=$SECONDS
timeout "${NETSIM_TIMEOUT:-1800}" $NETSIM_SIM "$list" "$top" "$@" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

# VERDICT
# A run passes only when it ends by itself on its PASS line, with no error on the way.
grep '^NETSIM ' "$log" | sed 's/^NETSIM //'
grep -m 8 -e '^ERROR' -e '^FATAL' -e '^%Error' "$log" | cut -c 1-400
if [[ $code -eq 0 ]] && grep -q '^NETSIM .*PASS, 0 errors$' "$log" && ! grep -q -e '^ERROR' -e '^FATAL' "$log"; then
    printf '%s: PASS in %d s\n' "$(basename "$log" .log)" "$seconds"
    exit 0
fi
if [[ $code -eq 124 ]]; then
    printf '%s: FAIL, time-out after %d s\n' "$(basename "$log" .log)" "$seconds"
else
    printf '%s: FAIL in %d s (exit %d)\n' "$(basename "$log" .log)" "$seconds" "$code"
fi
exit 1
