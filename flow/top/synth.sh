#!/usr/bin/env bash
# ORFS synthesis of the top, from a clean start, and the netlist as stage output
set -euo pipefail

work=$1
netlist=$2
shift 2

mkdir -p "$work" "$(dirname "$netlist")"
make -C "$FLOW_HOME" WORK_HOME="$work" "$@" clean_synth
make -C "$FLOW_HOME" WORK_HOME="$work" "$@" synth
cp "$work/results/ihp-sg13g2/brx/base/1_2_yosys.v" "$netlist"
