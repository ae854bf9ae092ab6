#!/usr/bin/env bash
# usage: scripts/phases/run.sh [--config NAME] [--out DIR]
# Cycles of each phase of every weight set in the bench's run workload, on
# the RTL of configuration NAME with its defines, from tests/phases/
# phase_probe.sv bound into the top. The run's seed is the one the bench
# gives workload. Fails unless the run passes, every set the bench counted
# has a line, and the longest set's total is the bench's weight set figure.
# VERILATE as in scripts/bench/run.sh.
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline
build=
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    *) echo "usage: $0 [--config NAME] [--out DIR]" >&2; exit 2 ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
period_ns=$(python3 scripts/config/config.py "$config" period_ns) || exit 1
read -ra define_flags <<< "$(python3 scripts/config/config.py "$config" define_flags)" || exit 1
build=${build:-build/$config/phases}
mkdir -p "$build"
# workload is the eighth run of the bench, so it takes seed 8
seed=8

${VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique "${define_flags[@]}" \
  --top-module plumbline_tb --Mdir "$build/obj" -o plumbline_tb \
  tb/plumbline_tb.sv rtl/*.v sim/models/*.v sim/config/lanes_report.sv tests/phases/phase_probe.sv \
  > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "PHASES FAIL: build failed, see $build/build.log"
  exit 1
}
"$build/obj/plumbline_tb" +test=workload +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period_ns \
  > "$build/workload.log" 2>&1
status=$?
python3 scripts/config/lanes.py "$config" log "$build/workload.log" || exit 1
last=$(grep -v "^- " "$build/workload.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "PHASES FAIL: the workload run did not pass, see $build/workload.log"
  exit 1
fi
python3 scripts/phases/table.py "$build/workload.log" "$config" "$lanes" | tee "$build/phases.txt"
exit "${PIPESTATUS[0]}"
