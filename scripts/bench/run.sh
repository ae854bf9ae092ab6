#!/usr/bin/env bash
# usage: scripts/bench/run.sh [--config NAME] [--out DIR] [--defines LIST] [run ...]   (all runs when none is named)
# The bench of tb/run.sh in the build that sign-off uses: the configuration's
# defines and clk period, with the clock gate checks only at 4 lanes, for
# which they are written. Seeds and the pass rule are those of tb/run.sh.
# VERILATE and RTL_DIR as there.
# --defines replaces the configuration's defines (NAME=VALUE joined by commas,
# or -), for a deliberately mismatched build that the lane check must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline
build=
defines=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --defines) defines=$2; shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
period_ns=$(python3 scripts/config/config.py "$config" period_ns) || exit 1
replaced_defines=$defines
if [ -z "$defines" ]; then
  defines=$(python3 scripts/config/config.py "$config" defines) || exit 1
fi
define_flags=()
if [ "$defines" != - ]; then
  IFS=, read -ra names <<< "$defines"
  for name in "${names[@]}"; do
    define_flags+=("-D$name")
  done
fi
build=${build:-build/$config/bench}
rtl=${RTL_DIR:-rtl}
if [ ${#runs[@]} -eq 0 ]; then
  runs=(reports_sets backpressure malformed apb reset_core reset_apb reset_both workload idle balance arithmetic saturate)
fi
mkdir -p "$build"
echo "bench of configuration $config ($lanes lanes, defines $defines) in $build"

python3 tests/cases/gen_cases.py --check > "$build/gen_check.log" || {
  cat "$build/gen_check.log"
  echo "tests/cases differs from tests/cases/gen_cases.py"
  exit 1
}

# The bench's clock gate checks are written for 4 lanes. A build with
# replaced defines leaves them out, so that only the lane check judges it.
if [ "$lanes" -eq 4 ] && [ -z "$replaced_defines" ]; then
  define_flags+=(-DCLOCK_GATE_CHECKS)
fi

${VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique "${define_flags[@]}" \
  --top-module plumbline_tb --Mdir "$build/obj" -o plumbline_tb \
  tb/plumbline_tb.sv "$rtl"/*.v sim/models/*.v sim/config/lanes_report.sv > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  exit 1
}

failed=0
total=0
seed=1
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/plumbline_tb" +test="$run" +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period_ns \
    > "$build/$run.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # a build of the wrong lane count stops the runs
  python3 scripts/config/lanes.py "$config" log "$build/$run.log" > "$build/$run.lanes" 2>&1 || {
    printf "%-15s %s %6.2f s\n" "$run" FAIL "$seconds"
    sed 's/^/    /' "$build/$run.lanes"
    echo "bench of configuration $config stopped: the build does not have its $lanes lanes"
    exit 1
  }

  last=$(grep -v "^- " "$build/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$run.log"; then
    result=FAIL
    failed=$((failed + 1))
  else
    result=PASS
  fi
  printf "%-15s %s %6.2f s\n" "$run" "$result" "$seconds"
  grep -E "^(RTL|FIGURE|ERROR)" "$build/$run.log" | head -n 12 | sed 's/^/    /'
  seed=$((seed + 1))
done
printf "total %.2f s for %d runs, %d failed, %d lanes\n" "$total" "${#runs[@]}" "$failed" "$lanes"
[ $failed -eq 0 ]
