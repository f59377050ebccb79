#!/bin/bash
set -euo pipefail
folder=$1 top=$2 clocks=$3 constants=$4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x256.lib")

quoted() {
    local out="" item
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    printf '[%s]' "$out"
}

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
constants: {$constants}
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL_S:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
