#!/usr/bin/env bash
# usage: tools/sim_fourstate.sh TOP FILE_LIST [--netlist] [PLUSARGS ...]
# Runs the four-state simulator in the current folder; --netlist drops the
# cells' specify blocks, which the zero-delay netlist runs do not need.
set -uo pipefail
top=$1
list=$2
shift 2
options=(--threads 4 --timescale 1ns/1ps)
if [ "${1:-}" = "--netlist" ]; then
    options+=(-nospecify)
    shift
fi
exec ${SIM_FOURSTATE:?set SIM_FOURSTATE} "${options[@]}" --top "$top" -f "$list" "$@"
