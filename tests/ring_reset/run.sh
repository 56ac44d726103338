#!/usr/bin/env bash
# Ring reset test

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulators=${SIMULATORS:-icarus verilator}
cases=7
start=$SECONDS

fail() {
    echo "FAIL: $*"
    echo "FAIL ring_reset ($((SECONDS - start)) s)"
    exit 1
}

# Inputs
rtl_given=${1:-${RTL:-$root/rtl}}
rtl=$(cd "$rtl_given" 2> /dev/null && pwd) || fail "RTL folder $rtl_given not found"
bench=$here/ring_reset_tb.sv
[ -f "$bench" ] || fail "$bench not found"
mkdir -p "${RING_RESET_BUILD:-$root/build/ring_reset}" || fail "cannot make ${RING_RESET_BUILD:-$root/build/ring_reset}"
build=$(cd "${RING_RESET_BUILD:-$root/build/ring_reset}" && pwd)

# Run the tools with an empty home, so that no user setting reaches them
rm -rf "$build/home"
mkdir -p "$build/home" || fail "cannot make $build/home"
export HOME=$build/home

echo "ring reset: RTL $rtl"
echo "ring reset: build $build"
echo "ring reset: HOME $HOME"
echo "ring reset: simulators $simulators"

# Tools and kit models
command -v timeout > /dev/null || fail "timeout not found"
[ -n "$(echo $simulators)" ] || fail "no simulator given"
for simulator in $simulators; do
    case $simulator in
        icarus) tools="iverilog vvp" ;;
        verilator) tools="verilator" ;;
        *) fail "unknown simulator $simulator (choose icarus or verilator)" ;;
    esac
    for tool in $tools; do
        command -v $tool > /dev/null || fail "$tool not found"
    done
done
pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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
[ -n "$units" ] || fail "no units found in $rtl/cfe.sv"
for unit in $units; do
    [ -f "$rtl/$unit.sv" ] || fail "unit $unit missing from $rtl"
done
echo "ring reset: $(echo $units | wc -w) units found"

# Build and run on each simulator
failures=0
for simulator in $simulators; do
    work=$build/$simulator
    rm -rf "$work"
    mkdir -p "$work"

    echo "== $simulator: build"
    if [ $simulator = icarus ]; then
        timeout 300 iverilog -g2012 -DFUNCTIONAL -s ring_reset_tb -o "$work/ring_reset_tb.vvp" \
            "$bench" "$rtl"/*.sv "${models[@]}" > "$work/build.log" 2>&1
    else
        timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            -DFUNCTIONAL --top-module ring_reset_tb -Mdir "$work/obj" -o ring_reset_tb \
            "$bench" "$rtl"/*.sv "${models[@]}" > "$work/build.log" 2>&1
    fi
    status=$?
    if [ $status -ne 0 ]; then
        grep -E '%Error|error:|syntax' "$work/build.log" | head -20
        echo "FAIL $simulator: build, exit status $status, see $work/build.log"
        failures=$((failures + 1))
        continue
    fi

    echo "== $simulator: run"
    if [ $simulator = icarus ]; then
        timeout 120 vvp -n "$work/ring_reset_tb.vvp" > "$work/run.log" 2>&1
    else
        timeout 120 "$work/obj/ring_reset_tb" > "$work/run.log" 2>&1
    fi
    status=$?
    cat "$work/run.log"

    # Count the cases, since a case that never ran must not pass
    passed=$(grep -c '^PASS case ' "$work/run.log")
    if [ $status -ne 0 ] || [ "$passed" -ne $cases ] || grep -q '^FAIL' "$work/run.log" \
            || ! grep -q '^PASS ring_reset$' "$work/run.log"; then
        [ $status -eq 124 ] && echo "time-out"
        echo "FAIL $simulator: $passed of $cases cases passed, exit status $status, see $work/run.log"
        failures=$((failures + 1))
    else
        echo "PASS $simulator: $passed of $cases cases passed"
    fi
done

# Summary
if [ $failures -ne 0 ]; then
    echo "FAIL ring_reset: $failures of $(echo $simulators | wc -w) simulators failed ($((SECONDS - start)) s)"
    exit 1
fi
echo "PASS ring_reset ($((SECONDS - start)) s)"
