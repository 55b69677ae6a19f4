#!/usr/bin/env bash
# ORFS synthesis of the top, from a clean start, and the netlist as stage output
set -euo pipefail

work=$1
netlist=$2
shift 2

# ORFS makes 1_2_yosys.v and 1_2_yosys.sdc by one rule that is not grouped,
# so under a parallel make (the jobserver of our own make -j) it runs Yosys
# twice at once in one folder, and the second run's mem.json was once read
# half written (mem_dump.py: JSONDecodeError). One job at a time here.
mkdir -p "$work" "$(dirname "$netlist")"
make -j1 -C "$FLOW_HOME" WORK_HOME="$work" "$@" clean_synth
make -j1 -C "$FLOW_HOME" WORK_HOME="$work" "$@" synth
cp "$work/results/ihp-sg13g2/brx/base/1_2_yosys.v" "$netlist"
