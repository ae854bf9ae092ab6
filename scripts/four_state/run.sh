#!/usr/bin/env bash
# usage: scripts/four_state/run.sh [--replace FILE ...]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) replacements+=("$(realpath "$2")"); shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

build=build/four_state
mkdir -p "$build"
start=$(date +%s)

# a replacement takes the place of the RTL file of its name
{
  echo "$root/scripts/four_state/four_state_tb.v"
  for file in rtl/*.v; do
    source_file=$root/$file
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
echo "$result"
case "$result" in
  "FOUR STATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
