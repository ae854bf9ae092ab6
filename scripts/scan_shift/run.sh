#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh [--config NAME] [--netlist FILE] [--out DIR] [--swap CHAIN CHAIN]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

config=plumbline
netlist=
build=
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --swap) plusargs+=("+swap_first=$2" "+swap_second=$3"); shift 3 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
netlist=${netlist:-build/$config/flow/placed.v}
build=${build:-build/$config/scan_shift}
mkdir -p "$build"
start=$(date +%s)

if [ ! -f "$netlist" ]; then
  echo "no placed netlist $netlist, run make placed-netlist first"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
python3 scripts/config/lanes.py "$config" netlist "$netlist" || {
  echo "SCAN SHIFT FAIL: $netlist is not a netlist of configuration $config"
  exit 1
}

# chain lengths and polarity from the netlist
tclsh scripts/scan_shift/trace_chains.tcl "$netlist" "$build" || {
  echo "SCAN SHIFT FAIL: the chains do not trace"
  exit 1
}
cat "$build/chains.txt"

# The kit models only the RVT cells. The LVT and SLVT cells behave the same,
# so the models are renamed for them, with the primitives kept once.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$build/cells.v"
: > "$cells"
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    awk -v flavour="$flavour" '
      flavour != "R" && /^primitive/ { skip = 1 }
      !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }
      /^endprimitive/ { skip = 0 }
    ' "$file" >> "$cells"
  done
done

cat > "$build/files.f" <<EOF
$root/scripts/scan_shift/scan_shift_tb.v
$(realpath "$netlist")
$(realpath "$cells")
$root/sim/models/fakeram_256x64.v
$root/sim/models/fakeram7_256x32.v
EOF

# the memory files are read from the working folder
(cd "$build" && ${SIM_FOURSTATE_RUN:?set SIM_FOURSTATE_RUN to the four-state simulation command} \
  scan_shift_tb files.f --netlist "${plusargs[@]}") \
  > "$build/sim.log" 2>&1
status=$?
grep -E "^(MISMATCH|chain |scan_in)" "$build/sim.log"
result=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$build/sim.log")
echo "run time $(( $(date +%s) - start )) s, log in $build/sim.log"
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -n 20 "$build/sim.log"
  echo "SCAN SHIFT FAIL: the simulation did not finish (exit $status)"
  exit 1
fi
echo "$result"
case "$result" in
  "SCAN SHIFT PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
