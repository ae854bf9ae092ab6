#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST SYNTH_DIR DEFINES RTL_FILES..
# DEFINES is the configuration's defines, NAME=VALUE joined by commas, or -.
# The check runs in the configuration's synthesis folder beside the stages of
# its synthesis run, with its inputs one folder below, because eqcheck refuses
# inputs in its working folder and any path through a symbolic link.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath "$2")
defines=$3
shift 3
mkdir -p "$work/equiv"

define_words=()
if [ "$defines" != - ]; then
    IFS=, read -ra names <<< "$defines"
    for name in "${names[@]}"; do
        define_words+=(-D "$name")
    done
fi

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT,RVT}_SS_nldm_*.lib* $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib)

# reference without the scan outputs, which the layout rewires
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
"${SYNTH:-gatesyn}" ref --top plumbline "${define_words[@]}" $lib_words --remove-port scan_out \
    --findings "$work/equiv/ref.found" -o "$work/equiv/ref.v" "$@"

# netlist copy with scan_out as a plain wire
awk '
    /^module plumbline[ (]/ { header = 1; text = "" }
    header {
        text = text $0 "\n"
        if ($0 ~ /\);/) {
            header = 0
            top = 1
            gsub(/,[ \n]*scan_out[ \n]*\)/, ")", text)
            gsub(/scan_out[ \n]*,[ \n]*/, "", text)
            printf "%s", text
        }
        next
    }
    top && /^ *output .*scan_out;/ { sub(/output/, "wire") }
    /^endmodule/ { top = 0 }
    { print }
' "$netlist" > "$work/equiv/net.v"

lib_list=$(printf "'%s', " $libs)
cat > "$work/equiv/job.yaml" <<EOF
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/net.v', 'equiv/ref.v.boxes']
verilog_design1_top: 'plumbline'
verilog_design2_top: 'plumbline'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: 4
budget_wall_s: 3600
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
EOF

cd "$work"
"${EQUIV:-eqcheck}" --config equiv/job.yaml
