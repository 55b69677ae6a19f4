#!/usr/bin/env bash
# Workload run of the partition's sign-off, again, with the nets of every copy counted
#
# usage: [POWER_REPLAY_BUILD=dir] scripts/power_replay.sh SIGNOFF_DIR OUTPUT COPY...
set -euo pipefail

signoff=$1
out=$2
copies=("${@:3}")
build=${POWER_REPLAY_BUILD:-$out/obj}
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${POWER_REPLAY_JOBS:-3}
mkdir -p "$out"
start=$(date +%s)

netlist=$signoff/layout/final.v
command=$signoff/activity/run.log.cmd
for file in "$netlist" "$command" "$signoff/activity/run.log"; do
    if [[ ! -s $file ]]; then
        echo "FAIL: missing input $file"
        exit 1
    fi
done

# The bench's own plusargs of the sign-off run. The probe counts the whole
# run, so a run with a window is refused.
plusargs=()
for word in $(< "$command"); do
    case $word in
        +so_from_ns=*|+so_to_ns=*)
            echo "FAIL: the sign-off run has a window ($word), which the replay does not apply"
            exit 1 ;;
        +so_*) ;;
        +*) plusargs+=("$word") ;;
    esac
done

# The partition's netlist stands in for its RTL among the bench's files.
# The copies sit beside the instance that sign-off traced (dut.u_carrier0).
mapfile -t bench < <(cd "$root" && python3 -c 'import json
bench = json.load(open("designs/brx_carrier.json"))["bench"]
print(bench["top"] + "." + bench["instance"].rpartition(".")[0])
for name in bench["files"]:
    print(name)')
parent=${bench[0]}
bench=("${bench[@]:1}")
mapfile -t defines < <(cd "$root" && python3 -c 'import json
for name in json.load(open("designs/brx_carrier.json"))["bench"].get("defines", []):
    print("+define+" + name)')

# Cell models from the typical Liberty. Yosys skips the clock gate, whose
# function is a statetable, so power_replay.sv models it.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$( (grep -ohE '^\s*sg13g2_[a-z0-9_]+ ' "$netlist"; cd "$root" && grep -ohE '\bsg13g2_[a-z0-9_]+\b' "${bench[@]}") \
    | tr -d ' ' | sort -u | grep -vx sg13g2_slgcp_1 | tr '\n' ' ')
yosys -q -p "read_liberty -ignore_miss_func $liberty; select $cells; write_verilog -selected -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { echo "FAIL: cell models"; tail -5 "$out/cells.log"; exit 1; }

# A probe in every copy
python3 "$root/scripts/power_probe.py" probe "$netlist" brx_carrier "$out/nets.txt" "$out/probe_bind.sv"

# Build, when any input has changed. Flags as in tb/bench.mk, since
# uninitialised state starts random there as in sign-off. The build takes
# about 20 minutes, most of it in the C++ of the bench's main process.
sources=("$out/cells.v" "$root/scripts/power_replay.sv" "$root/scripts/power_counts.cpp"
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$netlist" "${bench[@]/#/$root/}" "$out/probe_bind.sv")
flags=(--binary --timing --timescale 1ns/1ps --top-module brx_tb
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
       +define+FUNCTIONAL "${defines[@]}" --x-initial unique --x-assign unique
       -CFLAGS -O1 --output-split-cfuncs 1000)
key=$( (echo "${flags[*]}"; cat "${sources[@]}") | sha256sum | cut -c1-16)
if [[ ! -x $build/replay || $(cat "$build/replay.key" 2>/dev/null) != "$key" ]]; then
    rm -rf "$build"
    verilator "${flags[@]}" -j "$jobs" --Mdir "$build" -o replay "${sources[@]}" > "$out/build.log" 2>&1 \
        || { echo "FAIL: Verilator build, see $out/build.log"; grep -m 5 '%Error' "$out/build.log"; exit 1; }
    echo "$key" > "$build/replay.key"
fi

# Run from the project's root, as sign-off does
rm -f "$out"/*.counts "$out"/*.tcl
(cd "$root" && "$build/replay" "${plusargs[@]}" +power_counts="$(cd "$out" && pwd)") \
    > "$out/run.log" 2>&1 || true
verdict=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' "$out/run.log" | grep -v '^\s*$' | tail -1)
if [[ $verdict != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$out/run.log"; then
    echo "FAIL: replay ${plusargs[*]}: $verdict"
    exit 1
fi
grep '^FIGURE ' "$out/run.log"

python3 "$root/scripts/power_probe.py" activity "$out/nets.txt" "$out" "$parent" "${copies[@]}"
echo "power_replay: ${plusargs[*]}, $(( $(date +%s) - start )) s"
