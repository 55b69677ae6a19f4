#!/usr/bin/env bash
# Streams the top's final DEF with KLayout, merging the cells', SRAM's and
# partition's GDS. KLayout finds the LEFs named in the run-time .lyt by paths
# relative to the DEF's folder; with wrong paths the vias go missing with
# only a warning.
set -euo pipefail

build=$1
lefs=$2
gds_files=$3

platform=$FLOW_HOME/platforms/ihp-sg13g2
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
    --output "$build/klayout.lyt" --lef-files $lefs \
    --reference-dir "$build" --map-files "$platform/sg13g2.map"

# The SRAM's GDS leaves these bit-cell frames empty.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
rm -f "$build/final.gds"
cd "$build"
klayout -zz -rd design_name=brx -rd in_def="$build/final.def" -rd in_files="$gds_files" \
    -rd seal_file="" -rd layer_map="" -rd out_file="$build/final.gds" \
    -rd tech_file="$build/klayout.lyt" -r "$FLOW_HOME/util/def2stream.py"
