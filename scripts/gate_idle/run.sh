#!/usr/bin/env bash
# usage: scripts/gate_idle/run.sh [--config NAME] [--build DIR] [run ...]   (all runs of the testbench when none is named)
# VERILATE names the simulator build command and RTL_DIR another copy of the RTL, as for tb/run.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline
build=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
flags=$(python3 scripts/config/config.py "$config" define_flags) || exit 1
read -ra defines <<< "$flags"
build=${build:-build/$config/gate_idle}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

# build
start=$(date +%s.%N)
${VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique "${defines[@]}" \
  --top-module gate_idle_tb --Mdir "$build/obj" -o gate_idle_tb \
  tests/gate_idle/gate_probes.sv tests/gate_idle/gate_idle_tb.sv "$rtl"/*.v sim/models/*.v \
  > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "GATE IDLE FAIL: the testbench did not build, see $build/build.log"
  exit 1
}
built=$(date +%s.%N)

# run
plusargs=(+lanes="$lanes")
if [ ${#runs[@]} -gt 0 ]; then
  plusargs+=(+runs="$(IFS=,; echo "${runs[*]}")")
fi
"$build/obj/gate_idle_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 > "$build/run.log" 2>&1
status=$?
end=$(date +%s.%N)
grep -E "^(run |lanes:|clock gates:|idle:|traffic:)" "$build/run.log"
grep -E "^(ERROR|too many)" "$build/run.log" | head -n 20
printf "build %.1f s, simulation %.1f s, log in %s\n" "$(echo "$built - $start" | bc)" "$(echo "$end - $built" | bc)" "$build/run.log"

last=$(grep -v "^- " "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "GATE IDLE PASS" ]; then
  echo "GATE IDLE FAIL: the check did not pass at $lanes lanes (exit $status, last line: $last)"
  exit 1
fi
echo "GATE IDLE PASS: $(grep -m 1 "^clock gates:" "$build/run.log" | cut -d' ' -f3) clock gates idle at $lanes lanes"
