#!/usr/bin/env bash
# usage: tb/run.sh [run ...]   (all runs when none is named)
# BENCH_DIR and RTL_DIR replace the build folder and the RTL folder
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/bench}
rtl=${RTL_DIR:-rtl}
runs=(reports_sets backpressure malformed apb reset_core reset_apb reset_both workload idle balance arithmetic saturate)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

python3 tests/cases/gen_cases.py --check > "$build/gen_check.log" || {
  cat "$build/gen_check.log"
  echo "tests/cases differs from tests/cases/gen_cases.py"
  exit 1
}

# the random start state needs --x-initial unique at build time and +verilator+rand+reset+2 at run time
# the clock gate checks reach inside the RTL, so only this build defines CLOCK_GATE_CHECKS
${VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -DCLOCK_GATE_CHECKS \
  --top-module plumbline_tb --Mdir "$build/obj" -o plumbline_tb \
  tb/plumbline_tb.sv "$rtl"/*.v sim/models/*.v > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  exit 1
}

failed=0
total=0
seed=1
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/plumbline_tb" +test="$run" +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=0.7407 \
    > "$build/$run.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$build/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$run.log"; then
    result=FAIL
    failed=$((failed + 1))
  else
    result=PASS
  fi
  printf "%-15s %s %6.2f s\n" "$run" "$result" "$seconds"
  grep -E "^(FIGURE|ERROR)" "$build/$run.log" | head -n 12 | sed 's/^/    /'
  seed=$((seed + 1))
done
printf "total %.2f s for %d runs, %d failed\n" "$total" "${#runs[@]}" "$failed"
[ $failed -eq 0 ]
