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
library=${VIEWS_LIBRARY:-plumbline}
modes="func shift"
corners="SS FF"
here=scripts/views
check=$views/check

expected=("$design".{gds,lef,v} "$design"_{SS,FF}.spef work/func.sdc work/shift.sdc)
for mode in $modes; do
  for corner in $corners; do
    expected+=("${design}_${mode}_$corner".{lib,sdc})
  done
done
for view in "${expected[@]}"; do
  if [ ! -s "$views/$view" ]; then
    echo "views: missing or empty $views/$view" >&2
    exit 1
  fi
done
# Each Liberty file holds one library named after the configuration, mode
# and corner, with the one cell plumbline.
for mode in $modes; do
  for corner in $corners; do
    lib=$views/${design}_${mode}_$corner.lib
    names=$(sed -n 's/^library *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *) *{.*$/\1/p' "$lib" | tr '\n' ' ')
    cells=$(sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *) *{.*$/\1/p' "$lib" | tr '\n' ' ')
    if [ "$names" != "${library}_${mode}_$corner " ]; then
      echo "views: $lib names library '${names% }', expected ${library}_${mode}_$corner" >&2
      exit 1
    fi
    if [ "$cells" != "$design " ]; then
      echo "views: $lib holds cells '${cells% }', expected $design" >&2
      exit 1
    fi
  done
done
echo "views: libraries ${library}_{func,shift}_{SS,FF}, cell $design"
rm -rf "$check"
mkdir -p "$check"
start=$(date +%s)
failed=()

# The hand-off constraints must read without this machine's files.
for mode in $modes; do
  for corner in $corners; do
    sdc=$views/${design}_${mode}_$corner.sdc
    if grep -n -E '^[[:space:]]*source[[:space:]]' "$sdc" > "$check/source.log"; then
      echo "fault: $sdc sources another file, line $(cat "$check/source.log")"
      failed+=("source_${mode}_$corner")
    fi
  done
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "VIEWS FAIL: ${failed[*]}"
  exit 1
fi
clock_ports=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z0-9_]*\)\].*$/\1/p' "$views/${design}_func_SS.sdc" | tr '\n' ' ')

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

run_job() {
  local name=$1 mode corner
  case $name in
    gds)
      klayout -b -r $here/check_gds.py -rd gds="$views/$design.gds" -rd lef="$views/$design.lef" \
        > "$check/gds.log" 2>&1 ;;
    lef)
      CHECK_CLOCK_PORTS="$clock_ports" openroad -no_splash -no_init -threads 1 -exit $here/check_lef.tcl \
        > "$check/lef.log" 2>&1 ;;
    ports_*)
      IFS=_ read -r _ mode corner <<< "$name"
      timer ports_${mode}_flat_$corner $here/check_ports.tcl VIEWS_MODE=$mode VIEWS_CORNER=$corner CHECK_PART=flat \
        && timer ports_${mode}_model_$corner $here/check_ports.tcl VIEWS_MODE=$mode VIEWS_CORNER=$corner CHECK_PART=model ;;
    project_*)
      IFS=_ read -r _ mode corner <<< "$name"
      timer $name $here/check_netlist.tcl VIEWS_CORNER=$corner CHECK_SDC=constraints/$mode.sdc \
        CHECK_TABLE="$check/$name.txt" ;;
    handoff_*)
      IFS=_ read -r _ mode corner <<< "$name"
      timer $name $here/check_netlist.tcl VIEWS_CORNER=$corner CHECK_SDC="$views/${design}_${mode}_$corner.sdc" \
        CHECK_TABLE="$check/$name.txt" ;;
  esac
  echo $? > "$check/$name.rc"
}

# at most four sessions of one thread at a time, the longest first
names=()
for mode in $modes; do
  for corner in $corners; do
    names+=(ports_${mode}_$corner)
  done
done
for mode in $modes; do
  for corner in $corners; do
    names+=(project_${mode}_$corner handoff_${mode}_$corner)
  done
done
names+=(gds lef)
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  run_job "$name" &
done
wait
for name in "${names[@]}"; do
  [ "$(cat "$check/$name.rc" 2>/dev/null)" = 0 ] || failed+=("$name")
done

# the hand-off constraints against the project's, by mode and corner
for mode in $modes; do
  for corner in $corners; do
    if [ -s "$check/project_${mode}_$corner.txt" ] && [ -s "$check/handoff_${mode}_$corner.txt" ]; then
      tclsh $here/compare_sdc.tcl "$check/project_${mode}_$corner.txt" "$check/handoff_${mode}_$corner.txt" \
        "$mode $corner" > "$check/sdc_${mode}_$corner.log" 2>&1 || failed+=("sdc_${mode}_$corner")
    else
      failed+=("sdc_${mode}_$corner")
    fi
  done
done

logs=(gds lef)
for mode in $modes; do
  for corner in $corners; do
    logs+=(handoff_${mode}_$corner sdc_${mode}_$corner ports_${mode}_model_$corner)
  done
done
for log in "${logs[@]}"; do
  [ -f "$check/$log.log" ] || continue
  echo "== $log"
  grep -h -e '^fault' -e 'PASS$' -e 'FAIL' -e 'worst' -e 'compared' -e '^reset port' -e '^pessimistic' \
    -e '^port labels' -e '^empty cells' -e '^signal pins' -e '^use ' -e '^blocked' -e '^unannotated' \
    -e '^unconstrained' -e 'Error' "$check/$log.log"
done

echo "checks of $views after $(( $(date +%s) - start )) s"
if [ ${#failed[@]} -gt 0 ]; then
  echo "VIEWS FAIL: ${failed[*]}, logs in $check"
  exit 1
fi
# the checksums of the views that passed, which the hand-off compares
(cd "$views" && md5sum "${expected[@]}") > "$check/passed"
echo "VIEWS PASS"
