#!/usr/bin/env bash
# usage: scripts/four_state/run.sh [--config NAME] [--out DIR] [--replace FILE ...]
# RTL_DIR: the RTL folder, rtl/ by default
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

config=plumbline
build=
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --replace) replacements+=("$(realpath "$2")"); shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
flags=$(python3 scripts/config/config.py "$config" define_flags) || exit 1

build=${build:-build/$config/four_state}
rtl_dir=$(realpath "${RTL_DIR:-rtl}")
mkdir -p "$build"
echo "four-state run of configuration $config ($lanes lanes) in $build"
start=$(date +%s)

# a replacement takes the place of the RTL file of its name
{
  for flag in $flags; do
    echo "$flag"
  done
  echo "$root/scripts/four_state/four_state_tb.v"
  for file in "$rtl_dir"/*.v; do
    source_file=$file
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        source_file=$replacement
        echo "replaced: $file by $replacement" >&2
      fi
    done
    echo "$source_file"
  done
  for file in sim/models/*.v; do
    echo "$root/$file"
  done
  echo "$root/sim/config/lanes_report.sv"
} > "$build/files.f"

# every register starts unknown, since no start value is given
(cd "$build" && ${SIM_FOURSTATE_RUN:?set SIM_FOURSTATE_RUN to the four-state simulation command} \
  four_state_tb files.f) > "$build/sim.log" 2>&1
status=$?
grep -E "^(UNKNOWN|ERROR|resets|idle|read|weight|checked)" "$build/sim.log"
result=$(grep -E "^FOUR STATE (PASS|FAIL)" "$build/sim.log")
echo "run time $(( $(date +%s) - start )) s, log in $build/sim.log"
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -n 20 "$build/sim.log"
  echo "FOUR STATE FAIL: the simulation did not finish (exit $status)"
  exit 1
fi
python3 scripts/config/lanes.py "$config" log "$build/sim.log" || {
  echo "FOUR STATE FAIL: the simulation did not elaborate the configuration's $lanes lanes"
  exit 1
}
echo "$result"
case "$result" in
  "FOUR STATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
