#!/usr/bin/env bash
# usage: scripts/paths/run.sh [--config NAME] [--results DIR] [--setup-spef FILE] [--hold-spef FILE] [--out DIR]
#                             [--count N]
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline
results=
setup_spef=
hold_spef=
out=
count=20
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --results) results=$2; shift 2 ;;
    --setup-spef) setup_spef=$2; shift 2 ;;
    --hold-spef) hold_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --count) count=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
results=${results:-build/$config/flow/results/asap7/plumbline/base}
setup_spef=${setup_spef:-build/signoff/$config/parasitics/SS.spef}
hold_spef=${hold_spef:-$(dirname "$setup_spef")/FF.spef}
out=${out:-build/$config/paths}
netlist=$results/6_final.v
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lefs=${LEFS:-$(ls "$flow_home"/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
  "$flow_home"/platforms/asap7/lef/fakeram_256x64.lef "$flow_home"/platforms/asap7/lef/fakeram7_256x32.lef)}

children=()
fail() {
  for pid in "${children[@]}"; do
    kill "$pid" 2>/dev/null
  done
  echo "PATHS FAIL: $*"
  exit 1
}

for file in "$netlist" "$setup_spef" "$hold_spef" constraints/func.sdc constraints/shift.sdc $lefs; do
  [ -s "$file" ] || fail "missing input $file"
done
python3 scripts/config/lanes.py "$config" netlist "$netlist" || fail "$netlist is not a netlist of configuration $config"
mkdir -p "$out"
rm -f "$out"/*.tsv "$out/worst_paths.txt"

# setup at SS and hold at FF in both modes, one thread each
declare -A corner=([setup]=SS [hold]=FF) spef=([setup]=$setup_spef [hold]=$hold_spef)
declare -A sessions
for mode in func shift; do
  for check in setup hold; do
    name=${mode}_$check
    echo "$check at ${corner[$check]} in $mode mode, log in $out/$name.log"
    FLOW_HOME=$flow_home LEFS="$lefs" PATHS_CORNER=${corner[$check]} PATHS_CHECK=$check \
      PATHS_NETLIST=$netlist PATHS_SPEF=${spef[$check]} PATHS_SDC=constraints/$mode.sdc \
      PATHS_TABLE=$out/$name.tsv \
      ${OPENROAD:-openroad} -no_splash -no_init -threads 1 -exit scripts/paths/paths.tcl > "$out/$name.log" 2>&1 &
    sessions[$name]=$!
    children+=($!)
  done
done
for name in "${!sessions[@]}"; do
  wait "${sessions[$name]}" || { grep -E "^(Error|FAIL)" "$out/$name.log" | head -5; fail "the timer stopped on $name, see $out/$name.log"; }
  grep -E "^parasitics" "$out/$name.log" | sed "s/^/  $name: /"
done

PATHS_NETLIST=$netlist PATHS_SETUP_SPEF=$setup_spef PATHS_HOLD_SPEF=$hold_spef \
  tclsh scripts/paths/report.tcl "$out/worst_paths.txt" "$count" \
  "setup at SS, func" "$out/func_setup.tsv" "setup at SS, shift" "$out/shift_setup.tsv" \
  "hold at FF, func" "$out/func_hold.tsv" "hold at FF, shift" "$out/shift_hold.tsv" \
  || fail "the path tables cannot be read"
echo "PATHS PASS"
