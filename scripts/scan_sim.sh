#!/usr/bin/env bash
# Scan shift simulation of one level's own chains, from a placed or routed database
#
# usage: scripts/scan_sim.sh brx_carrier|brx DATABASE OUTPUT [bad]
set -euo pipefail

level=$1
database=$2
out=$3
netlist=netlist
if [[ ${4:-} == bad ]]; then
    netlist=netlist_bad
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"
start=$(date +%s)

case $level in
    brx_carrier) ports="0 1 2 3"; first=0; top_define= ;;
    brx)         ports="16 17 18 19"; first=16; top_define=-DBRX_TOP ;;
    *)           echo "scan_sim: unknown level $level" >&2; exit 2 ;;
esac

# netlist, partition stubs and chain lengths
env SCAN_ODB="$database" SCAN_OUT="$out" SCAN_PORTS="$ports" \
    openroad -no_init -threads 1 -exit "$root/scripts/scan_sim.tcl" > "$out/trace.log" 2>&1 \
    || { tail -5 "$out/trace.log"; exit 1; }
grep '^chain\|^bad copy' "$out/trace.log"

# In zero delay, the kit's flops behind a clock tree see their clock a few
# events late and can take the bit that their neighbour has just shifted.
# A run-time copy of the cell models gives every flop and latch output
# 0.1 ns to avoid that race.
sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"

# every chain shifts for its length plus 256 cycles
parameters=()
longest=0
index=0
while read -r port length latches inverted; do
    parameters+=(-Pscan_shift_tb.LENGTH$index="$length")
    (( inverted )) && inversion[$index]=1
    (( length > longest )) && longest=$length
    index=$((index + 1))
done < "$out/chains.txt"
polarity=$(printf '%d%d%d%d' "${inversion[3]:-0}" "${inversion[2]:-0}" "${inversion[1]:-0}" "${inversion[0]:-0}")

iverilog -g2012 -DFUNCTIONAL $top_define -s scan_shift_tb -o "$out/$netlist.vvp" \
    -Pscan_shift_tb.FIRST_PORT=$first -Pscan_shift_tb.CYCLES=$((longest + 256)) \
    -Pscan_shift_tb.INVERTED="4'b$polarity" "${parameters[@]}" \
    "$root/scripts/scan_shift_tb.v" "$out/$netlist.v" "$out/blackboxes.v" \
    "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/$netlist.build.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/$netlist.build.log" | head -5; exit 1; }

vvp -n "$out/$netlist.vvp" > "$out/$netlist.sim.log" 2>&1 || true
grep '^chain\|^SCAN SHIFT' "$out/$netlist.sim.log" || tail -5 "$out/$netlist.sim.log"
echo "scan_sim: $level $netlist, $(( $(date +%s) - start )) s"
grep -q '^SCAN SHIFT PASS' "$out/$netlist.sim.log"
