#!/bin/sh
list=$1
top=$2
shift 2
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@"
