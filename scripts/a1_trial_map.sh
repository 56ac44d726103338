#!/usr/bin/env bash
# Respin A1 trial mapping onto the spare groups
#
# Proves each hand mapping equal to its change, counts its spare cells, and
# fails when a change needs more gates than the limit or more cells of a kind
# than its group holds.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=${A1_CASES:-$root/tests/cases/a1_trial}
limit=${A1_GATE_LIMIT:-30}
build=${A1_BUILD:-$root/build/a1_trial}
mkdir -p "$build"
command -v yosys > /dev/null || { echo "FAIL: yosys not found"; exit 1; }

status=0
check() {
    local name=$1 group=$2
    shift 2
    echo "== $name onto the $group group"

    # Prove the mapping equal to the change
    if ! yosys -q -l "$build/$name.equiv.log" -p "read_verilog $cases/$name.v; read_verilog $cases/${name}_mapped.v $cases/spare_cells.v; proc; flatten; equiv_make a1_$name a1_${name}_mapped equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert" > /dev/null 2>&1; then
        echo "FAIL: the mapping of $name is not proved equal to the change"
        status=1
    else
        echo "  proved equal to the change"
    fi

    # Count the spare cells of each kind
    if ! yosys -q -p "read_verilog $cases/${name}_mapped.v $cases/spare_cells.v; hierarchy -top a1_${name}_mapped; tee -o $build/$name.stat stat" > /dev/null 2>&1; then
        echo "FAIL: yosys could not read the mapping of $name"
        status=1
        return
    fi
    local gates=0 pair kind have count
    for pair in "$@"; do
        kind=${pair%=*}
        have=${pair#*=}
        count=$(awk -v kind="spare_$kind" -v top="a1_${name}_mapped" '/^=== / {inside = ($2 == top)} inside && $2 == kind {s += $1} END {print s + 0}' "$build/$name.stat")
        echo "  $count $kind of $have"
        [ "$kind" = flop ] || gates=$((gates + count))
        [ "$count" -le "$have" ] || { echo "FAIL: $name needs $count $kind, the group holds $have"; status=1; }
    done
    echo "  $gates gates, limit $limit"
    [ "$gates" -gt 0 ] || { echo "FAIL: no gates read from $build/$name.stat"; status=1; }
    [ "$gates" -le "$limit" ] || { echo "FAIL: $name needs $gates gates, over $limit"; status=1; }
}

# Group contents from the spare-cell report of the placement
check margin compare mux2=16 xor2=4 nor2=6 nand2=3 inv=3 a21oi=2 flop=2
check sticky ring mux2=4 xor2=2 nor2=4 nand2=4 inv=4 a21oi=2 flop=2

if [ $status -eq 0 ]; then
    echo "PASS: both A1 changes fit their spare groups"
else
    echo "FAIL: an A1 change does not fit"
fi
exit $status
