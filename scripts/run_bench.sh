#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/tb}
THREADS=4
PERIOD_NS=0.943
RUNS=${BENCH_RUNS:-tb/runs.txt}

# SOURCES
if [[ -f design.json ]]; then
  read -r -a RTL < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  RTL=(rtl/common/llc_pkg.sv)
  for file in rtl/common/*.sv rtl/bank/*.sv rtl/slice/*.sv; do
    [[ $file == rtl/common/llc_pkg.sv ]] || RTL+=("$file")
  done
fi
BENCH=(tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/llc_pins_pkg.sv tb/llc_ref_pkg.sv tb/llc_bench_pkg.sv tb/llc_slice_tb.sv)

# Files that only some runs take, such as the counter loads of the saturation test. The
# four-state check leaves them out.
EXTRA=()
if [[ -n ${BENCH_EXTRA:-} ]]; then
  read -r -a EXTRA <<< "$BENCH_EXTRA"
fi

# A trial package, such as another write-data buffer depth, replaces the package.
if [[ -n ${BENCH_PACKAGE:-} ]]; then
  RTL=("${RTL[@]/rtl\/common\/llc_pkg.sv/$BENCH_PACKAGE}")
fi

# BUILD
# The kit's clock-gate model times its inputs through specify blocks, which
# the simulator skips, so a behavioural one stands in for the bench build.
mkdir -p "$BUILD"
cat > "$BUILD/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL
verilator --binary --timing -j "$THREADS" --top-module llc_slice_tb --Mdir "$BUILD/obj" -o llc_slice_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --timescale 1ns/1ps "${RTL[@]}" "$BUILD/clock_gate_cell.sv" "${BENCH[@]}" "${EXTRA[@]}" > "$BUILD/build.log" 2>&1 || {
  tail -n 40 "$BUILD/build.log"
  echo "BENCH BUILD FAILED"
  exit 1
}

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
while IFS= read -r line; do
  [[ -z $line || $line == \#* ]] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if timeout 300 "$BUILD/obj/llc_slice_tb" $line +period_ns=$PERIOD_NS > "$log" 2>&1; then status=0; else status=$?; fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS"* ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-36s %s %6.1f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [[ $verdict == FAIL ]]; then
    grep -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /' || true
  fi
done < "$RUNS"
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

# FOUR-STATE RESET CHECK
if [[ ${BENCH_FOUR_STATE:-1} == 1 ]]; then
  if tools/sim_reset_check.sh "$BUILD/four_state" "${RTL[@]}" "$BUILD/clock_gate_cell.sv" "${BENCH[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
