#!/bin/sh
# Stream cfe out with the kit's cells and SRAM
set -e
build=$FLOW_BUILD
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# Name every LEF by its whole path, since a relative one counts from the DEF's folder and loses the vias
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output $build/klayout.lyt \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    --reference-dir $build --map-files $platform/sg13g2.map

# The SRAM's bit-cell kit cells have no layout of their own
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=cfe -rd in_def=$build/6_final.def \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
    -rd seal_file="" -rd out_file=$build/6_stream.gds -rd tech_file=$build/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map \
    -r $FLOW_HOME/util/def2stream.py

# Fill Activ and Metal1 to Metal5 to the kit's densities, which the router's metal fill leaves short
$PYTHON_EXE scripts/gds_fill.py $build/6_stream.gds $build/6_final.gds
