#!/bin/sh
# Parasitics of a routed stage with all its metal fill grounded, the view in which the ECO rounds repair setup
# The stage is filled on a copy as the final stage fills it (flow/final.tcl, flow/gds.sh), and extracted with the
# GDS fill and the database's own fill as wires of VSS (scripts/fill_coupling.py), which sign-off's extraction leaves
# out. Usage: flow/fill_view.sh STAGE, which writes $FLOW_BUILD/fill_view/STAGE/all_fill.<corner>.spef
set -e
stage=$1
build=$FLOW_BUILD
[ -n "$stage" ] && [ -f "$build/$stage.odb" ] || { echo "FAIL fill_view: no database $build/$stage.odb"; exit 1; }
folder=$build/fill_view/$stage
rm -rf "$folder"
mkdir -p "$folder"

FINAL_INPUT=$stage FINAL_OUTPUT=fill_view/$stage/filled \
    ${OPENROAD:-openroad} -no_splash -threads "$THREADS" -exit -log "$folder/fill.log" flow/final.tcl > /dev/null
GDS_DEF=$folder/filled.def GDS_STREAM=$folder/stream.gds GDS_FINAL=$folder/filled.gds GDS_TECH=$folder/klayout.lyt \
    sh flow/gds.sh > "$folder/gds.log" 2>&1 || { tail -20 "$folder/gds.log"; echo "FAIL fill_view: GDS of $stage"; exit 1; }
if grep -q "ERROR" "$folder/gds.log"; then
    grep "ERROR" "$folder/gds.log" | head
    echo "FAIL fill_view: GDS merge of $stage"
    exit 1
fi
$PYTHON_EXE scripts/fill_coupling.py "$folder/filled.odb" "$folder/stream.gds" "$folder/filled.gds" \
    --out "$folder" --jobs 1 --extract-only > "$folder/extract.log" 2>&1 \
    || { tail -20 "$folder/extract.log"; echo "FAIL fill_view: extraction of $stage with fill"; exit 1; }
tail -1 "$folder/extract.log"
# Keep the SPEF and drop the copies of the layout
rm -f "$folder/filled.odb" "$folder/filled.def" "$folder/filled.v" "$folder/stream.gds" "$folder/filled.gds" \
    "$folder/all_fill.spef"
ls "$folder"/all_fill.slow_1p08V_125C.spef "$folder"/all_fill.fast_1p32V_m40C.spef > /dev/null
