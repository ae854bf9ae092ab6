#!/usr/bin/env bash
# usage: scripts/views/build.sh ODB GDS OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 ODB GDS OUT_DIR" >&2
  exit 2
fi
odb=$(realpath -m "$1")
gds=$(realpath -m "$2")
out=$(realpath -m "$3")
layout_tool=${PNR_EXE:?set PNR_EXE to the layout tool}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
design=plumbline
# The Liberty libraries are named after the configuration, which a top
# links as a library of its own; the cell stays plumbline.
library=${VIEWS_LIBRARY:-plumbline}
modes="func shift"
corners="SS FF"

fail() {
  echo "views: $*" >&2
  exit 1
}

[[ $library =~ ^[A-Za-z0-9_]+$ ]] || fail "'$library' is not a library name"
for input in "$odb" "$gds" constraints/func.sdc constraints/shift.sdc "$platform/rcx_patterns.rules"; do
  [ -s "$input" ] || fail "missing or empty input $input"
done

rm -rf "$out/work" "$out/logs"
rm -f "$out/$design".{gds,lef,v} "$out/$design"*.{sdc,lib,spef}
mkdir -p "$out/work" "$out/logs"
start=$(date +%s)

# The models take the constraints of each mode without the input drivers,
# because a driving cell on the clock ports would count into every arc.
for mode in $modes; do
  awk '
    /^[ \t]*set_driving_cell/ { dropping = 1 }
    !dropping { print }
    dropping && !/\\[ \t]*$/ { dropping = 0 }
  ' constraints/$mode.sdc > "$out/work/$mode.sdc"
  grep -q '^create_clock .*-name clk ' "$out/work/$mode.sdc" || fail "no clk in the $mode model constraints"
  grep -q '^create_clock .*-name apb_clk ' "$out/work/$mode.sdc" || fail "no apb_clk in the $mode model constraints"
  if grep -q 'set_driving_cell' "$out/work/$mode.sdc"; then
    fail "the $mode model constraints still set a driving cell"
  fi
done

clock_ports=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z0-9_]*\)\].*$/\1/p' constraints/func.sdc | tr '\n' ' ')
[ -n "$clock_ports" ] || fail "no clock port in constraints/func.sdc"

# In operation the reset ports are bounded by a maximum delay that ignores
# clock latency.
bounded_resets="rst_n apb_rst_n"

run_layout_tool() {
  local log=$1 script=$2
  shift 2
  env "$@" VIEWS_ODB="$odb" VIEWS_LIBRARY="$library" VIEWS_DIR="$out" PLATFORM_DIR="$platform" \
    "$layout_tool" -threads 1 -exit "$script" > "$out/logs/$log.log" 2>&1
}

# The port budgets are resolved in the timer that the check uses, on the
# views' netlist and SPEF (see handoff_sdc.tcl).
run_timer() {
  local log=$1 script=$2
  shift 2
  env "$@" VIEWS_DIR="$out" PLATFORM_DIR="$platform" \
    sta -no_splash -no_init -threads 1 -exit "$script" > "$out/logs/$log.log" 2>&1
}

declare -A jobs
finish() {
  local status=0 name
  for name in "${!jobs[@]}"; do
    wait "${jobs[$name]}" || { echo "views: $name failed, see $out/logs/$name.log" >&2; status=1; }
  done
  jobs=()
  [ $status -eq 0 ] || exit 1
}

# Each corner and mode runs in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output, and the
# constraints of one mode can't be taken back for the other. Four sessions
# of one thread run at a time.
run_layout_tool layout scripts/views/layout.tcl VIEWS_CLOCK_PORTS="$clock_ports" &
jobs[layout]=$!
for corner in $corners; do
  run_layout_tool model_func_$corner scripts/views/corner.tcl VIEWS_CORNER=$corner VIEWS_MODE=func \
    VIEWS_SDC="$out/work/func.sdc" VIEWS_EXTRACT=1 VIEWS_RESET_PORTS="$bounded_resets" &
  jobs[model_func_$corner]=$!
done
finish

for mode in $modes; do
  for corner in $corners; do
    run_timer sdc_${mode}_$corner scripts/views/handoff_sdc.tcl VIEWS_CORNER=$corner VIEWS_MODE=$mode \
      VIEWS_SDC=constraints/$mode.sdc &
    jobs[sdc_${mode}_$corner]=$!
  done
done
finish

for corner in $corners; do
  run_layout_tool model_shift_$corner scripts/views/corner.tcl VIEWS_CORNER=$corner VIEWS_MODE=shift \
    VIEWS_SDC="$out/work/shift.sdc" VIEWS_EXTRACT=0 VIEWS_RESET_PORTS="" &
  jobs[model_shift_$corner]=$!
done
finish

cp "$gds" "$out/$design.gds"
cmp -s "$gds" "$out/$design.gds" || fail "the copied layout differs from $gds"

views=("$design".{gds,lef,v} "$design"_{SS,FF}.spef)
for mode in $modes; do
  for corner in $corners; do
    views+=("${design}_${mode}_$corner".{lib,sdc})
  done
done
for view in "${views[@]}"; do
  [ -s "$out/$view" ] || fail "$view is missing or empty"
done
if grep -l -E '^[[:space:]]*source[[:space:]]' "$out"/*.sdc; then
  fail "a hand-off constraint file sources another file"
fi

echo "views of $odb in $out after $(( $(date +%s) - start )) s"
