#!/usr/bin/env bash
# usage: scripts/lanes8/run.sh [--config NAME] [--bound N] [--build DIR] [--expect-over]
# VERILATE names the simulator build command, as for tb/run.sh
# --config names an 8-lane configuration, plumbline_l8 by default
# --expect-over sets the bound one cycle below the measured figure, and then
# passes only when the run passes and the check fails on that bound
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline_l8
bound=${LANES8_BOUND:-19700}
build=
expect_over=0
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --bound) bound=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --expect-over) expect_over=1; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
period_ns=$(python3 scripts/config/config.py "$config" period_ns) || exit 1
flags=$(python3 scripts/config/config.py "$config" define_flags) || exit 1
read -ra define_flags <<< "$flags"
if [ "$lanes" != 8 ]; then
  echo "LANES8 FAIL: configuration $config has $lanes lanes, this check is for 8"
  exit 1
fi
build=${build:-build/$config/lanes8}
mkdir -p "$build"
start=$(date +%s)

# the clock gate checks are written for 4 lanes, so this build leaves them out
${VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique "${define_flags[@]}" \
  --top-module plumbline_tb --Mdir "$build/obj" -o plumbline_tb \
  tb/plumbline_tb.sv rtl/*.v sim/models/*.v sim/config/lanes_report.sv > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "LANES8 FAIL: the bench did not build, see $build/build.log"
  exit 1
}

# same seed as the workload run of tb/run.sh
"$build/obj/plumbline_tb" +test=workload +verilator+rand+reset+2 +verilator+seed+8 +period_ns=$period_ns \
  > "$build/workload.log" 2>&1
status=$?
grep -E "^(FIGURE|ERROR)" "$build/workload.log" | head -n 12
echo "run time $(( $(date +%s) - start )) s, log in $build/workload.log"

python3 scripts/config/lanes.py "$config" log "$build/workload.log" || {
  echo "LANES8 FAIL: the workload did not run at the configuration's 8 lanes"
  exit 1
}
last=$(grep -v "^- " "$build/workload.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/workload.log"; then
  echo "LANES8 FAIL: the workload run at 8 lanes did not end in BENCH PASS (exit $status)"
  exit 1
fi
figures=$(grep -cE "^FIGURE weightset_cycles [0-9]+$" "$build/workload.log")
if [ "$figures" != 1 ]; then
  echo "LANES8 FAIL: $figures lines FIGURE weightset_cycles in the log, expected one"
  exit 1
fi
cycles=$(grep -E "^FIGURE weightset_cycles [0-9]+$" "$build/workload.log" | awk '{print $3}')
if [ $expect_over -eq 1 ]; then
  bound=$((cycles - 1))
fi
if [ "$cycles" -gt "$bound" ]; then
  echo "LANES8 FAIL: weightset_cycles $cycles at 8 lanes, above the bound of $bound"
  if [ $expect_over -eq 1 ]; then
    echo "expected failure seen"
    exit 0
  fi
  exit 1
fi
echo "LANES8 PASS: weightset_cycles $cycles at 8 lanes, bound $bound"
if [ $expect_over -eq 1 ]; then
  echo "FAIL: the check passed with a bound of $bound, which should lie below the figure"
  exit 1
fi
