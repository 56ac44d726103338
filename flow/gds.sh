#!/bin/sh
# Stream cfe out with the kit's cells and SRAM
set -e
build=$FLOW_BUILD
# The DEF to stream, the bare stream and the filled GDS; the ECO rounds' fill view names its own
def=${GDS_DEF:-$build/6_final.def}
stream=${GDS_STREAM:-$build/6_stream.gds}
final=${GDS_FINAL:-$build/6_final.gds}
tech=${GDS_TECH:-$build/klayout.lyt}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# The technology file names each LEF relative to the reference folder, and KLayout looks for it from the DEF's
# folder, so the reference is the DEF's folder; a LEF that is not found loses every via of the stream
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output $tech \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    --reference-dir $(dirname $def) --map-files $platform/sg13g2.map

# The SRAM's bit-cell kit cells have no layout of their own
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=cfe -rd in_def=$def \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
    -rd seal_file="" -rd out_file=$stream -rd tech_file=$tech \
    -rd layer_map=$platform/sg13g2.map \
    -r $FLOW_HOME/util/def2stream.py

# Fill Activ and Metal1 to Metal5 to the kit's densities, which the router's metal fill leaves short
$PYTHON_EXE scripts/gds_fill.py $stream $final
