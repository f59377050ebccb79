#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit-top
jobs=4
verilator_flags=(--binary --timing --assert -j "$jobs" -Wno-fatal --timescale 1ns/1ps)

if ! command -v verilator >/dev/null; then
  echo "UNIT FAIL: verilator not found"
  exit 1
fi
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$stdcell" ]; then
  echo "UNIT FAIL: $stdcell not found"
  exit 1
fi

# SOURCES
# BANK_FILES replaces the bank's sources, for a stand-in model during bring-up.
bank_files=${BANK_FILES:-$(ls rtl/bank/*.sv)}
sources="rtl/common/llc_pkg.sv $(ls rtl/common/*.sv | grep -v llc_pkg.sv) $bank_files
  $(ls rtl/slice/*.sv) tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv -v $stdcell"
top=llc_slice_unit_tb

mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator "${verilator_flags[@]}" -Mdir "$build/obj" --top-module "$top" $sources \
    "tb/unit/slice/$top.sv" >"$build/build.log" 2>&1; then
  echo "UNIT FAIL: build, see $build/build.log"
  exit 1
fi

# RUNS
# Three seeds of the whole sequence, and BIST runs with a stuck bit in one macro model
# (macro m is bank m / 10, position m % 10).
runs=(
  "+seed=1"
  "+seed=2"
  "+seed=3"
  "+mbist_fault=u_bank_3.u_data_5 +mbist_fault_bit=17 +mbist_fault_value=1 +mbist_fault_macro=35"
  "+mbist_fault=u_bank_6.u_map +mbist_fault_bit=100 +mbist_fault_value=0 +mbist_fault_macro=69"
)
failed=0
number=0
for plusargs in "${runs[@]}"; do
  number=$((number + 1))
  log=$build/run_$number.log
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/V$top" $plusargs >"$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $top $plusargs"
  else
    echo "FAIL $top $plusargs, exit $status, see $log"
    failed=1
  fi
  grep '^FIGURE' "$log" || true
done

if [ "$failed" -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
