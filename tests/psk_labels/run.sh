#!/usr/bin/env bash
# 8PSK soft-bit label test

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS
rtl_folder=${1:-${RTL:-$root/rtl}}
build=${PSK_LABELS_BUILD:-$root/build/psk_labels}
seed=${SEED:-45004}
jobs=${JOBS:-4}
pdk=${PDK_ROOT:-/opt/pdk}

fail() {
    echo "FAIL psk_labels: $*"
    exit 1
}

# Check tools, kit and sources before building anything
echo "psk_labels: RTL $rtl_folder, build $build, seed $seed"
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rtl=$(cd "$rtl_folder" 2> /dev/null && pwd) || fail "RTL folder $rtl_folder not found"
[ -f "$rtl/cfe.sv" ] || fail "$rtl/cfe.sv not found"
units=$(grep -oE '^\s*cfe_[a-z_]+\s*(#|u_)' "$rtl/cfe.sv" | grep -oE 'cfe_[a-z_]+' | sort -u)
for unit in $units; do
    [ -f "$rtl/$unit.sv" ] || fail "unit $unit of the top level is missing from $rtl"
done
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for file in $models "$root/model/burst.py" "$here/make_bursts.py" "$here/psk_labels_tb.sv"; do
    [ -f "$file" ] || fail "$file not found"
done

# Start from an empty build folder and an empty home
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
rm -rf "$build/inputs" "$build/obj" "$build/home" "$build"/*.log "$build/soft.txt"
mkdir -p "$build/inputs" "$build/home"
export HOME=$build/home
export PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

# Make the bursts
echo "== bursts"
if ! timeout 300 python3 "$here/make_bursts.py" --out "$build/inputs" --seed "$seed" > "$build/bursts.log" 2>&1; then
    cat "$build/bursts.log"
    fail "burst generator (log $build/bursts.log)"
fi
cat "$build/bursts.log"
for file in stimulus.hex bits.hex; do
    [ -s "$build/inputs/$file" ] || fail "generator wrote no $file"
done

# Build the top level with the kit's SRAM and cell models
echo "== build ($(ls "$rtl"/*.sv | wc -l) RTL files)"
build_start=$SECONDS
if ! timeout 1200 verilator --binary --timing -j "$jobs" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --top-module psk_labels_tb -Mdir "$build/obj" -o psk_labels_tb \
        "$here/psk_labels_tb.sv" "$rtl"/*.sv $models > "$build/build.log" 2>&1; then
    grep -E '%Error|error:' "$build/build.log" | head -20
    fail "build (log $build/build.log)"
fi
[ -x "$build/obj/psk_labels_tb" ] || fail "build made no simulator"
echo "built in $((SECONDS - build_start)) s"

# Run, printing progress as it goes
echo "== run"
timeout 600 "$build/obj/psk_labels_tb" +stimulus="$build/inputs/stimulus.hex" +bits="$build/inputs/bits.hex" \
    +soft="$build/soft.txt" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}

# Require the summary line, every value checked and none wrong
summary=$(grep -m 1 -E '^psk_labels: [0-9]+ of [0-9]+ soft values wrong' "$build/run.log")
[ -n "$summary" ] || fail "no summary line, exit status $status (log $build/run.log)"
set -- $summary
wrong=$2
checked=$4
expected=$(wc -l < "$build/inputs/bits.hex")
[ "$status" -eq 0 ] || fail "$wrong of $checked soft values wrong, exit status $status, $((SECONDS - start)) s"
grep -q '^PASS psk_labels$' "$build/run.log" || fail "no PASS line (log $build/run.log)"
! grep -qE '^(FAIL|ERROR)' "$build/run.log" || fail "error lines beside the PASS line (log $build/run.log)"
[ "$checked" -eq "$expected" ] || fail "$checked soft values checked, $expected bits sent"
[ "$wrong" -eq 0 ] || fail "$wrong of $checked soft values wrong"
echo "PASS psk_labels: 0 of $checked soft values wrong, $((SECONDS - start)) s"
