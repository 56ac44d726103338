#!/usr/bin/env bash
# Four-state check of the whole RTL
#
# Usage: scripts/four_state.sh [rtl_folder] [plusargs...]
# Runs tb/four_state/cfe_four_state_tb.sv in Icarus on every file of the RTL
# folder (rtl/ by default) with the kit's SRAM and cell models. Exits non-zero
# when a unit is missing, a tool or model is missing, the build or the run
# fails, or a control output is X or Z after reset.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "FAIL: no RTL folder ${1:-}"; exit 1; }
shift || true
build=${FOUR_STATE_BUILD:-$root/build/ring/four_state}
mkdir -p "$build"

fail() {
    echo "FAIL: $*"
    exit 1
}

echo "== four-state check of $rtl"

# Tools and kit models
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Require a file for every module that the top level instantiates
[ -f "$rtl/cfe.sv" ] || fail "$rtl/cfe.sv not found"
units=$(grep -oE '^\s*cfe_[a-z_]+\s*(#|u_)' "$rtl/cfe.sv" | grep -oE 'cfe_[a-z_]+' | sort -u)
missing=0
for unit in $units; do
    if [ -f "$rtl/$unit.sv" ]; then
        echo "unit $unit: found"
    else
        echo "unit $unit: MISSING"
        missing=1
    fi
done
[ $missing -eq 0 ] || fail "units missing from $rtl"

# Build
echo "== build"
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$build/cfe_four_state_tb.vvp" -s cfe_four_state_tb \
        "$root/tb/four_state/cfe_four_state_tb.sv" "$rtl"/*.sv "${models[@]}" > "$build/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$build/build.log" | head -40
    fail "build (log $build/build.log)"
fi
grep -v "sorry: ifnone\|sorry: constant selects" "$build/build.log" | head -20

# Run
echo "== run $*"
timeout 1800 vvp -n "$build/cfe_four_state_tb.vvp" "$@" 2>&1 | tee "$build/run.log"
code=${PIPESTATUS[0]}
if [ "$code" -ne 0 ] || ! grep -q '^PASS$' "$build/run.log"; then
    fail "run (exit $code, log $build/run.log)"
fi
echo "PASS: four-state check"
