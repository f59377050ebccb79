#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit-dp
jobs=4
verilator_flags=(--binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps)

if ! command -v verilator >/dev/null; then
  echo "UNIT FAIL: verilator not found"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "UNIT FAIL: FLOW_HOME is not set"
  exit 1
fi
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$stdcell" ]; then
  echo "UNIT FAIL: $stdcell not found"
  exit 1
fi

# SOURCES
declare -A sources
sources[codec]="rtl/common/llc_pkg.sv rtl/bank/llc_compress_select.sv rtl/bank/llc_compress_pack.sv
  rtl/bank/llc_decompress_expand.sv rtl/bank/llc_decompress_add.sv"
sources[rotate]="rtl/bank/llc_rotate_to_line.sv rtl/bank/llc_rotate_to_macro.sv"
sources[free_run]="rtl/bank/llc_free_run.sv"
sources[wrappers]="rtl/common/llc_sync.sv rtl/common/llc_reset_sync.sv rtl/common/llc_clock_gate.sv
  -v $stdcell"
sources[mbist]="rtl/common/llc_pkg.sv rtl/common/llc_sync.sv rtl/common/llc_sram_data.sv
  rtl/common/llc_sram_row.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
  rtl/slice/llc_mbist_sequencer.sv rtl/slice/llc_tap.sv tb/unit/llc_unit_bank.sv"

# RUNS
# One line a run. The fault runs cover a stuck-at-1 data bit, a stuck-at-0
# map bit and a pattern that matches the tag macros of both banks.
declare -A runs
runs[codec]="-"
runs[rotate]="-"
runs[free_run]="-"
runs[wrappers]="-"
runs[mbist]="-
+mbist_fault=u_bank_3.u_data_5 +mbist_fault_bit=17 +mbist_fault_value=1 +expect_faults=1
+mbist_fault=u_bank_0.u_map +mbist_fault_bit=200 +expect_faults=1
+mbist_fault=u_tag +mbist_fault_bit=3 +expect_faults=2"

failed=0
for bench in codec rotate free_run wrappers mbist; do
  top=llc_${bench}_tb
  mkdir -p "$build/$bench"
  # shellcheck disable=SC2086
  if ! verilator "${verilator_flags[@]}" -Mdir "$build/$bench" --top-module "$top" \
      ${sources[$bench]} "tb/unit/$top.sv" >"$build/$bench/build.log" 2>&1; then
    echo "FAIL $top: build, see $build/$bench/build.log"
    failed=1
    continue
  fi

  number=0
  while IFS= read -r plusargs; do
    number=$((number + 1))
    [ "$plusargs" = "-" ] && plusargs=""
    log=$build/$bench/run_$number.log
    status=0
    # shellcheck disable=SC2086
    timeout 60 "$build/$bench/V$top" $plusargs >"$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS $top ${plusargs:-(no plusargs)}"
    else
      echo "FAIL $top ${plusargs:-(no plusargs)}, exit $status, see $log"
      failed=1
    fi
  done <<<"${runs[$bench]}"
done

if [ "$failed" -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
