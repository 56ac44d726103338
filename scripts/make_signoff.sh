#!/usr/bin/env bash
# Sign-off of both revisions once A0's final database is built, called by `make signoff`
#
# Two lanes run side by side, each step into its own log under build/signoff_logs:
#   A0: the sign-off command on cfe and its power split, then the project's own layout checks, which read its parasitics;
#   A1: the metal-only change on A0's final database, the sign-off command on cfe_a1, then A1's own checks, with
#       A1's antenna check beside them once its GDS is made.
# A1 reads only A0's final database, which make has built before this script starts. Every step runs even
# when one before it fails, and the script fails if any step failed or left no result.
set -uo pipefail

cd "$(dirname "$0")/.."
: "${CONFIG:?}" "${A1_CONFIG:?}" "${SIGNOFF_CORES:?}"
MAKE="${MAKE:-make}"
logs=build/signoff_logs
mkdir -p "$logs"

a0_steps=(signoff power-split final-timing floorplan scan-shift four-state clock-report scan-enable tm2 fill-coupling antenna)
a1_steps=(a1-layout signoff-a1 a1-checks a1-antenna)
for name in "${a0_steps[@]}" "${a1_steps[@]}"; do
    rm -f "$logs/$name.log" "$logs/$name.result"
done

# Run one step into its own log, then print the log whole under a lock
run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    local result
    echo "make signoff: step $name started" | flock "$logs/print.lock" cat
    if "$@" > "$logs/$name.log" 2>&1; then
        result=passed
    else
        result=FAILED
    fi
    local seconds=$((SECONDS - start))
    echo "$result $seconds" > "$logs/$name.result"
    {
        echo "make signoff: ---- step $name ----"
        cat "$logs/$name.log"
        echo "make signoff: step $name $result after $seconds s"
    } | flock "$logs/print.lock" cat
}

# Each sign-off run takes half of the cores, since the two overlap for most of their length
half=$(( SIGNOFF_CORES > 1 ? SIGNOFF_CORES / 2 : 1 ))
(
    run_step signoff signoff run "$CONFIG" -j "$half" --out build/signoff/cfe --record
    run_step power-split "$MAKE" --no-print-directory power-split POWER_DIR=build/signoff/cfe/power
    run_step final-timing "$MAKE" --no-print-directory final-timing
    run_step floorplan "$MAKE" --no-print-directory check-final
    run_step scan-shift "$MAKE" --no-print-directory scan-shift
    run_step four-state "$MAKE" --no-print-directory four-state
    run_step clock-report "$MAKE" --no-print-directory clock-report CLOCK_SPEF='build/signoff/cfe/parasitics/{corner}.spef'
    run_step scan-enable "$MAKE" --no-print-directory scan-enable-report
    run_step tm2 "$MAKE" --no-print-directory tm2-check
    run_step fill-coupling "$MAKE" --no-print-directory fill-coupling
    run_step antenna "$MAKE" --no-print-directory antenna-check
) &
a0_lane=$!
(
    run_step a1-layout "$MAKE" --no-print-directory a1-final
    run_step a1-antenna "$MAKE" --no-print-directory a1-antenna-check &
    a1_antenna=$!
    run_step signoff-a1 signoff run "$A1_CONFIG" -j "$half" --out build/signoff/cfe_a1 --record
    run_step a1-checks "$MAKE" --no-print-directory -k a1-layout-checks
    wait "$a1_antenna"
) &
a1_lane=$!
wait "$a0_lane" "$a1_lane"

# Count the steps; one that left no result failed
failed=()
for name in "${a0_steps[@]}" "${a1_steps[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        read -r result seconds < "$logs/$name.result"
    else
        result=FAILED
        seconds=-
    fi
    [ "$result" = passed ] || failed+=("$name")
    printf 'make signoff: %-14s %-7s %s s\n' "$name" "$result" "$seconds"
done
echo "make signoff: wall time $SECONDS s"
if [ "${#failed[@]}" -gt 0 ]; then
    echo "make signoff: failed: ${failed[*]}"
    exit 1
fi
echo "make signoff: every step passed"
