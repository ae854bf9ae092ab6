#!/usr/bin/env bash
# usage: scripts/power/run.sh [--config NAME] [--results DIR] [--netlist FILE] [--spef FILE] [--sdc FILE]
#                             [--out DIR] [--keep-activity]
set -uo pipefail
cd "$(dirname "$0")/../.."

config=plumbline
results=
netlist=
spef=
sdc=constraints/func.sdc
build=
keep_activity=0
while [ $# -gt 0 ]; do
  case "$1" in
    --config) config=$2; shift 2 ;;
    --results) results=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --keep-activity) keep_activity=1; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
lanes=$(python3 scripts/config/config.py "$config" lanes) || exit 1
flags=$(python3 scripts/config/config.py "$config" define_flags) || exit 1
read -ra define_flags <<< "$flags"
results=${results:-build/$config/flow/results/asap7/plumbline/base}
netlist=${netlist:-$results/6_final.v}
spef=${spef:-$results/6_final.spef}
build=${build:-build/$config/power}

mkdir -p "$build"
start=$(date +%s)
# a failure stops the runs that this script started
children=()
fail() {
  for pid in "${children[@]}"; do
    kill "$pid" 2>/dev/null
  done
  echo "POWER FAIL: $*"
  exit 1
}

# inputs
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
kit=$flow_home/platforms/asap7/verilog/stdcell
liberty=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz \
  "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_2*.lib 2>/dev/null)
[ "$(echo "$liberty" | wc -w)" -eq 15 ] || fail "expected 15 TT Liberty files in $lib_dir"
macros="$lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib"
liberty="$liberty $macros"
for file in $netlist $spef $sdc $liberty sim/models/*.v "$kit"/asap7sc7p5t_*.v; do
  [ -s "$file" ] || fail "missing input $file"
done
# the supply of the TT Liberty, for the spare flip-flops' clock pin load
supply=$(grep -h -o -E "nom_voltage *: *[0-9.]+" $(echo "$liberty" | awk '{ print $1 }') | head -n 1 | grep -o -E "[0-9.]+$")
[ -n "$supply" ] || fail "no nom_voltage in the TT Liberty"
python3 scripts/config/lanes.py "$config" netlist "$netlist" || fail "$netlist is not a netlist of configuration $config"
limit=${IDLE_MAX_PCT:?set IDLE_MAX_PCT to the limit of idle against workload power}

# The constraints read the clk period of the configuration, and the bench
# runs clk at the same period.
sdc_period=$(python3 scripts/config/config.py "$config" period_ps) || fail "no clk period for $config"
export CLK_PERIOD_PS=$sdc_period
plusargs=(+verilator+rand+reset+2 +period_ns=$(awk -v ps="$sdc_period" 'BEGIN { print ps / 1000 }'))

# seeds as in the bench script
runs=(idle workload)
declare -A seeds=([workload]=9 [idle]=10)

if [ $keep_activity -eq 0 ]; then
  verilate=${SIM_VERILATE:?set SIM_VERILATE to the simulator command with Verilator options}

  # The bench marks each window with FIGURE lines. The RTL run of the
  # configuration gives their times, and the netlist run must print the same
  # ones.
  echo "RTL bench of configuration $config for the windows, log in $build/rtl_build.log"
  $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique "${define_flags[@]}" \
    --top-module plumbline_tb --Mdir "$build/rtl" -o bench \
    tb/plumbline_tb.sv rtl/*.v sim/models/*.v sim/config/lanes_report.sv > "$build/rtl_build.log" 2>&1 \
    || fail "the RTL bench does not build, see $build/rtl_build.log"

  declare -A from_ns to_ns
  for run in "${runs[@]}"; do
    "$build/rtl/bench" +test=$run +verilator+seed+${seeds[$run]} "${plusargs[@]}" > "$build/rtl_$run.log" 2>&1
    grep -q "^BENCH PASS" "$build/rtl_$run.log" || fail "RTL run $run does not pass, see $build/rtl_$run.log"
    python3 scripts/config/lanes.py "$config" log "$build/rtl_$run.log" | sed 's/^/  /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "RTL run $run is not of the configuration's $lanes lanes"
    from_ns[$run]=$(awk -v name="${run}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$build/rtl_$run.log")
    to_ns[$run]=$(awk -v name="${run}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$build/rtl_$run.log")
    [ -n "${from_ns[$run]}" ] && [ -n "${to_ns[$run]}" ] || fail "RTL run $run prints no window"
    echo "  $run window ${from_ns[$run]} to ${to_ns[$run]} ns"
  done

  # The kit models only the RVT cells. The LVT and SLVT cells behave the
  # same, so the models are renamed for them, with the primitives kept once.
  # Cells that sim/models defines come from there. Tracing stops after the
  # port declarations, since the power analysis reads only the pins and the
  # cells' inner wires slow the dump.
  own=$(grep -h -o -E "^module\s+\w+" sim/models/*.v | awk '{ print $2 }' | tr '\n' ' ')
  cells=$build/cells.v
  : > "$cells"
  for flavour in R L SL; do
    for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
      awk -v flavour="$flavour" -v own="$own" '
        BEGIN { count = split(own, names, " "); for (i = 1; i <= count; i++) taken[names[i]] = 1 }
        flavour != "R" && /^primitive/ { skip = 1 }
        /^module/ {
          name = $2
          sub(/\(.*/, "", name)
          gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, name)
          drop = (name in taken)
          body = 0
        }
        !skip && !drop {
          if (body == 1 && $1 != "input" && $1 != "output" && $1 != "inout") {
            print "/*verilator tracing_off*/"
            body = 2
          }
          gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour)
          print
          if ($1 == "endmodule") print "/*verilator tracing_on*/"
        }
        /^module/ { body = !drop }
        /^endprimitive/ { skip = 0 }
        /^endmodule/ { drop = 0; body = 0 }
      ' "$file" >> "$cells"
    done
  done

  echo "netlist bench, log in $build/gate_build.log"
  build_start=$(date +%s)
  $verilate --cc --exe --build --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --trace-saif --trace-underscore \
    --top-module plumbline_tb --Mdir "$build/gate" -o bench \
    tb/plumbline_tb.sv "$netlist" "$cells" sim/models/*.v scripts/power/bench_main.cpp \
    > "$build/gate_build.log" 2>&1 || fail "the netlist bench does not build, see $build/gate_build.log"
  echo "  built in $(( $(date +%s) - build_start )) s"

  # both runs at once, one thread each
  simulation_start=$(date +%s)
  declare -A simulations
  for run in "${runs[@]}"; do
    rm -f "$build/$run".*saif "$build/$run.window.txt"
    "$build/gate/bench" +test=$run +verilator+seed+${seeds[$run]} "${plusargs[@]}" \
      +saif_from_ns=${from_ns[$run]} +saif_to_ns=${to_ns[$run]} +saif_prefix=$build/$run \
      > "$build/gate_$run.log" 2>&1 &
    simulations[$run]=$!
    children+=($!)
  done
  for run in "${runs[@]}"; do
    wait ${simulations[$run]} || fail "netlist run $run exits with an error, see $build/gate_$run.log"
    grep -q "^BENCH PASS" "$build/gate_$run.log" || fail "netlist run $run does not pass, see $build/gate_$run.log"
    for mark in start end; do
      name=${run}_${mark}_ns
      [ "$(grep "^FIGURE $name " "$build/rtl_$run.log")" = "$(grep "^FIGURE $name " "$build/gate_$run.log")" ] \
        || fail "netlist run $run prints another $name than the RTL run"
    done
    echo "  $run done after $(( $(date +%s) - simulation_start )) s"
    python3 scripts/power/saif_window.py "$build/$run.before.saif" "$build/$run.until.saif" "$build/$run.saif" \
      TOP/plumbline_tb/dut > "$build/$run.window.txt" || fail "no activity window for $run"
    sed 's/^/  /' "$build/$run.window.txt"
    rm -f "$build/$run.before.saif" "$build/$run.until.saif"
  done
fi

python3 scripts/power/flat_names.py "$netlist" "$spef" "$build/netlist.v" "$build/parasitics.spef" \
  || fail "the netlist or parasitics cannot be renamed"

# both analyses at once, one thread each
declare -A analyses
for run in "${runs[@]}"; do
  [ -s "$build/$run.saif" ] || fail "no activity file $build/$run.saif"
  bench_period=$(awk '$1 == "clock" && $2 == "clk" { print $4 }' "$build/$run.window.txt" 2>/dev/null)
  [ -n "$bench_period" ] || fail "no clk period in $build/$run.window.txt"
  awk -v bench="$bench_period" -v sdc="$sdc_period" 'BEGIN { exit !(bench > 0.99 * sdc && bench < 1.01 * sdc) }' \
    || fail "the $run bench runs clk at $bench_period ps, the constraints at $sdc_period ps"
  echo "power of $run, clk at $bench_period ps in the bench, report in $build/${run}_power.txt"
  rm -f "$build/${run}_summary.txt"
  LIBERTY="$liberty" NETLIST=$build/netlist.v SPEF=$build/parasitics.spef SDC=$sdc \
    SAIF=$build/$run.saif SCOPE=TOP/plumbline_tb/dut SUMMARY=$build/${run}_summary.txt \
    SPARES_SUMMARY=$build/${run}_spares.txt SPARE_FLOPS='spare_*_dff_*' SUPPLY_V=$supply \
    ${STA:-sta} -no_splash -exit scripts/power/power.tcl > "$build/${run}_power.txt" 2>&1 &
  analyses[$run]=$!
  children+=($!)
done
for run in "${runs[@]}"; do
  wait ${analyses[$run]}
  status=$?
  grep -E "^(parasitics|annotated|FAIL)" "$build/${run}_power.txt" | sed "s/^/  $run: /"
  [ $status -eq 0 ] && [ -s "$build/${run}_summary.txt" ] || fail "the power analysis of $run failed"
done

# figures, and idle against workload
rm -f "$build/figures.txt" "$build/figures.csv" "$build/spares.txt"
python3 scripts/power/figures.py "$build" "$limit" --netlist "$netlist" --spef "$spef" --macro-liberty $macros
status=$?
# the spare flip-flops' idle cost, measured on this netlist
for run in "${runs[@]}"; do
  awk -v run=$run '
    { value[$1] = $2 }
    END {
      if (!("spare_flops" in value) || !("spare_own_w" in value) || !("spare_clock_load_w" in value)) exit 1
      printf "spare flip-flops, %s: %d flops, %.4f mW (own %.4f mW, clock pins %.2f fF on the tree %.4f mW)\n", \
        run, value["spare_flops"], (value["spare_own_w"] + value["spare_clock_load_w"]) * 1e3, \
        value["spare_own_w"] * 1e3, value["spare_clock_pins_f"] * 1e15, value["spare_clock_load_w"] * 1e3
    }' "$build/${run}_spares.txt" >> "$build/spares.txt" || fail "no spare flip-flop figures for $run"
done
cat "$build/spares.txt"
echo "run time $(( $(date +%s) - start )) s, figures in $build/figures.txt and $build/figures.csv"
[ $status -eq 0 ] || fail "see $build/figures.txt"
echo "POWER PASS"
