#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit-bank
jobs=4

if ! command -v verilator >/dev/null; then
  echo "BANK FAIL: verilator not found"
  exit 1
fi
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$stdcell" ]; then
  echo "BANK FAIL: $stdcell not found"
  exit 1
fi

# BUILD
# The bench runs at the package's write-buffer depth, and with DEPTH set at
# another one from a copy of the package.
package=rtl/common/llc_pkg.sv
obj=$build/obj
if [ -n "${DEPTH:-}" ]; then
  obj=$build/obj_depth$DEPTH
  mkdir -p "$obj"
  sed "s/\(WRITE_BUFFER_DEPTH *= *\)[0-9]*/\1$DEPTH/" rtl/common/llc_pkg.sv >"$obj/llc_pkg.sv"
  package=$obj/llc_pkg.sv
fi
sources=("$package" rtl/common/llc_clock_gate.sv rtl/common/llc_sram_data.sv
  rtl/common/llc_sram_row.sv rtl/bank/*.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
  tb/unit/bank/llc_bank_tb.sv)

mkdir -p "$build"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$obj" --top-module llc_bank_tb "${sources[@]}" -v "$stdcell" >"$obj.log" 2>&1; then
  echo "BANK FAIL: build, see $obj.log"
  exit 1
fi

# RUNS
runs=("+test=basic" "+test=grow" "+test=evict" "+test=random +seed=1" "+test=random +seed=2"
  "+test=random +seed=3 +pop=60" "+test=random +seed=6 +pop=15" "+test=mbist +seed=4" "+test=reset +seed=5"
  "+test=rate" "+test=rate +credit_delay=1")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "${DEPTH:+depth$DEPTH }$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  if timeout 120 "$obj/Vllc_bank_tb" $run >"$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL\|%Error\|ERROR" "$build/$name.log"; then
    echo "PASS ${DEPTH:+depth $DEPTH }$run"
  else
    echo "FAIL ${DEPTH:+depth $DEPTH }$run, see $build/$name.log"
    failed=1
  fi
done
exit $failed
