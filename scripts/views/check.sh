#!/usr/bin/env bash
# usage: scripts/views/check.sh VIEWS_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: $0 VIEWS_DIR" >&2
  exit 2
fi
views=$(realpath -m "$1")
export VIEWS_DIR=$views
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
design=plumbline
here=scripts/views
check=$views/check

for view in "$design".{gds,lef,v,sdc} "${design}_shift.sdc" "${design}"_{SS,FF}.{lib,spef} work/views.sdc; do
  if [ ! -s "$views/$view" ]; then
    echo "views: missing or empty $views/$view" >&2
    exit 1
  fi
done
rm -rf "$check"
mkdir -p "$check"
start=$(date +%s)
failed=()

klayout -b -r $here/check_gds.py -rd gds="$views/$design.gds" -rd lef="$views/$design.lef" \
  > "$check/gds.log" 2>&1 || failed+=(gds)
openroad -no_splash -no_init -threads 1 -exit $here/check_lef.tcl \
  > "$check/lef.log" 2>&1 || failed+=(lef)

# a top that wires every port of the block straight through
awk '
  /^ *(input|output) / {
    declarations = declarations $0 "\n"
    line = $0
    sub(/;.*/, "", line)
    count = split(line, word, " ")
    names[++ports] = word[count]
    next
  }
  ports { exit }
  END {
    printf "module views_top ("
    for (i = 1; i <= ports; i++) printf "%s%s", names[i], (i < ports ? ", " : "")
    printf ");\n%s plumbline u_plumbline (", declarations
    for (i = 1; i <= ports; i++) printf "%s.%s(%s)", (i > 1 ? ",\n    " : ""), names[i], names[i]
    printf ");\nendmodule\n"
  }
' "$views/$design.v" > "$check/top.v"

timer() {
  local log=$1 script=$2
  shift 2
  env "$@" sta -no_splash -no_init -threads 1 -exit "$script" > "$check/$log.log" 2>&1
}

# four sessions of one thread at a time
declare -A jobs
for corner in SS FF; do
  timer ports_flat_$corner $here/check_ports.tcl VIEWS_CORNER=$corner CHECK_PART=flat &
  jobs[ports_flat_$corner]=$!
  timer netlist_$corner $here/check_netlist.tcl VIEWS_CORNER=$corner CHECK_SDC="$views/$design.sdc" &
  jobs[netlist_$corner]=$!
done
for name in "${!jobs[@]}"; do
  wait "${jobs[$name]}" || failed+=("$name")
done

jobs=()
timer netlist_shift_SS $here/check_netlist.tcl VIEWS_CORNER=SS CHECK_SDC="$views/${design}_shift.sdc" &
jobs[netlist_shift_SS]=$!
for corner in SS FF; do
  if [ -s "$check/ports_flat_$corner.txt" ]; then
    timer ports_model_$corner $here/check_ports.tcl VIEWS_CORNER=$corner CHECK_PART=model &
    jobs[ports_model_$corner]=$!
  else
    failed+=("ports_model_$corner")
  fi
done
for name in "${!jobs[@]}"; do
  wait "${jobs[$name]}" || failed+=("$name")
done

for log in gds lef netlist_SS netlist_FF netlist_shift_SS ports_model_SS ports_model_FF; do
  [ -f "$check/$log.log" ] || continue
  echo "== $log"
  grep -h -e '^fault' -e 'PASS$' -e 'FAIL' -e '^worst' -e 'compared' -e '^reset port' -e '^pessimistic' \
    -e '^port labels' -e '^empty cells' -e '^signal pins' -e '^blocked' -e '^unannotated' -e '^unconstrained' "$check/$log.log"
done

echo "checks of $views after $(( $(date +%s) - start )) s"
if [ ${#failed[@]} -gt 0 ]; then
  echo "VIEWS FAIL: ${failed[*]}, logs in $check"
  exit 1
fi
echo "VIEWS PASS"
