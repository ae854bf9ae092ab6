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

fail() {
  echo "views: $*" >&2
  exit 1
}

for input in "$odb" "$gds" constraints/func.sdc constraints/shift.sdc "$platform/rcx_patterns.rules"; do
  [ -s "$input" ] || fail "missing or empty input $input"
done

rm -rf "$out/work" "$out/logs"
rm -f "$out/$design".{gds,lef,v,sdc} "$out/${design}_shift.sdc" "$out/${design}"_{SS,FF}.{lib,spef}
mkdir -p "$out/work" "$out/logs"
start=$(date +%s)

# The models take the operating constraints without the input drivers,
# because a driving cell on the clock ports would count into every arc.
awk '
  /^[ \t]*set_driving_cell/ { dropping = 1 }
  !dropping { print }
  dropping && !/\\[ \t]*$/ { dropping = 0 }
' constraints/func.sdc > "$out/work/views.sdc"
grep -q '^create_clock .*-name clk ' "$out/work/views.sdc" || fail "no clk in the derived constraints"
grep -q '^create_clock .*-name apb_clk ' "$out/work/views.sdc" || fail "no apb_clk in the derived constraints"
if grep -q 'set_driving_cell' "$out/work/views.sdc"; then
  fail "the derived constraints still set a driving cell"
fi

run_layout_tool() {
  local log=$1 threads=$2 script=$3
  shift 3
  env "$@" VIEWS_ODB="$odb" VIEWS_DIR="$out" PLATFORM_DIR="$platform" \
    "$layout_tool" -threads "$threads" -exit "$script" > "$log" 2>&1
}

run_layout_tool "$out/logs/layout.log" 2 scripts/views/layout.tcl \
  || fail "abstract or netlist failed, see $out/logs/layout.log"

# Each corner runs in a session of its own, because with both corners
# loaded the fast model takes the slow clock-to-output.
for corner in SS FF; do
  run_layout_tool "$out/logs/$corner.log" 2 scripts/views/corner.tcl \
    VIEWS_CORNER=$corner VIEWS_SDC="$out/work/views.sdc" &
  eval "corner_job_$corner=$!"
done

status=0
for corner in SS FF; do
  job=corner_job_$corner
  wait "${!job}" || { echo "views: $corner views failed, see $out/logs/$corner.log" >&2; status=1; }
done
[ $status -eq 0 ] || exit 1

cp "$gds" "$out/$design.gds"
cp constraints/func.sdc "$out/$design.sdc"
cp constraints/shift.sdc "$out/${design}_shift.sdc"

for view in "$design".{gds,lef,v,sdc} "${design}_shift.sdc" "${design}"_{SS,FF}.{lib,spef}; do
  [ -s "$out/$view" ] || fail "$view is missing or empty"
done
cmp -s "$gds" "$out/$design.gds" || fail "the copied layout differs from $gds"

echo "views of $odb in $out after $(( $(date +%s) - start )) s"
