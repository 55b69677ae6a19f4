#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
#
# usage: scripts/x_check.sh OUTPUT [RESET]   (RESET is left out of the first assertion)
# X_CHECK_RTL names the RTL folder (default rtl/).
set -euo pipefail

out=$1
skip=${2:-none}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${X_CHECK_RTL:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"
start=$(date +%s)

iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$out/x_check.vvp" \
    "$root/scripts/x_check_tb.v" "$rtl"/common/*.v "$rtl"/carrier/*.v "$rtl"/top/*.v \
    "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/build.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/build.log" | head -5; exit 1; }

log=$out/x_check_$skip.log
vvp -n "$out/x_check.vvp" +skip="$skip" > "$log" 2>&1 || true
grep -v '^VCD\|\$finish' "$log" | tail -12
echo "x_check: skipped $skip, $(( $(date +%s) - start )) s"
grep -q '^X CHECK PASS' "$log"
