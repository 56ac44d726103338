#!/bin/sh
# Bad-input test of the floorplan and constraint checks

good=$1
build=${FLOW_BUILD:-build/flow}
folder=${TEST_FOLDER:-$build/tests}
openroad=${OPENROAD:-openroad}
jobs=${JOBS:-3}
missed=0
mkdir -p "$folder"

echo "checking the good database, which must pass"
if ! $openroad -no_splash -python -exit scripts/check_floorplan.py "$good" > "$folder/good.txt" 2>&1; then
    echo "MISS good database fails:"; grep "^FAIL" "$folder/good.txt"; missed=1
fi
grep "^NOT CHECKED" "$folder/good.txt"

# Name the line that each case must print
expected() {
    case $1 in
        turned_sram) echo "FAIL row B" ;;
        off_grid_sram) echo "FAIL macro legality" ;;
        moved_pin) echo "FAIL south pins" ;;
        cell_in_halo) echo "FAIL halo contents" ;;
        broken_chain) echo "FAIL chain 3" ;;
        no_metal5_straps) echo "FAIL VDD grid" ;;
        spare_group_gone) echo "FAIL spare groups" ;;
        spare_share_low) echo "FAIL spare share" ;;
        compare_far) echo "FAIL compare spares place" ;;
        compare_short) echo "FAIL compare spares contents" ;;
        ring_far) echo "FAIL ring spares place" ;;
        ring_on_core_clock) echo "FAIL ring spares contents" ;;
        grid_filled_in) echo "PASS spare grid reach" ;;
        grid_gap) echo "FAIL spare grid reach" ;;
        spare_on_clock_port) echo "FAIL spare clock leaves" ;;
        spare_off_chain) echo "FAIL spare flops on chains" ;;
        filled) echo "PASS placed utilization.*apart: [1-9][0-9]* fill cells.*[1-9][0-9]* diodes" ;;
    esac
}

# Name the run whose item must not fail, so that the case's failure is its own
baseline() {
    case $1 in
        *) echo good ;;
    esac
}

# Make and check one case in its own single-threaded session
run_case() {
    case=$1
    $openroad -no_splash -python -exit tests/cases/floorplan/make_bad.py "$good" "$folder" $case > "$folder/$case.make.txt" 2>&1
    if ! grep -q "^wrote" "$folder/$case.make.txt"; then
        echo "MISS $case could not be made:"; tail -3 "$folder/$case.make.txt"; return 1
    fi
    grep "^wrote" "$folder/$case.make.txt"
    $openroad -no_splash -python -exit scripts/check_floorplan.py "$folder/$case.odb" \
        "$build/floorplan.json" > "$folder/$case.txt" 2>&1
    echo $? > "$folder/$case.status"
}

# Judge one case once every case has run
judge() {
    case=$1
    want=$(expected $case)
    if ! grep -q "^$want" "$folder/$case.txt"; then
        echo "MISS $case printed no line '$want':"; grep "^FAIL\|^Traceback\|Error" "$folder/$case.txt" | head -3; return 1
    fi
    case $want in
        FAIL*)
            item=${want#FAIL }
            if [ "$(cat "$folder/$case.status")" -eq 0 ]; then
                echo "MISS $case printed '$want' but the check passed"; return 1
            fi
            if ! grep -q "^PASS $item:\|^NOT CHECKED $item:" "$folder/$(baseline $case).txt"; then
                echo "MISS $case: $item fails in $(baseline $case) as well, so this case shows nothing"; return 1
            fi
            echo "$case fails as it must:" ;;
        *)
            echo "$case passes this item as it must:" ;;
    esac
    grep "^$want" "$folder/$case.txt" | cut -c1-300
}

cases="turned_sram off_grid_sram moved_pin cell_in_halo broken_chain no_metal5_straps spare_group_gone spare_share_low
compare_far compare_short ring_far ring_on_core_clock grid_filled_in grid_gap spare_on_clock_port spare_off_chain filled"
echo "making and checking the cases, $jobs at a time"
running=0
for case in $cases; do
    run_case $case > "$folder/$case.result" 2>&1 &
    running=$((running + 1))
    if [ $running -eq $jobs ]; then
        wait
        running=0
    fi
done
wait

for case in $cases; do
    cat "$folder/$case.result"
    if grep -q "^MISS" "$folder/$case.result"; then
        missed=1
    elif ! judge $case; then
        missed=1
    fi
done

echo "checking an exception that matches nothing, which must fail"
CI_MODE=func CI_DB=$good CI_SDC=tests/cases/floorplan/unmatched.sdc \
    $openroad -no_splash -exit -log "$folder/unmatched.log" flow/ci_checks.tcl > /dev/null 2>&1
if sed -n '/^ci: reading/,/^ci: constraints checked/p' "$folder/unmatched.log" | grep -q "WARNING STA"; then
    sed -n '/^ci: reading/,/^ci: constraints checked/p' "$folder/unmatched.log" | grep "WARNING STA" | head -2
else
    echo "MISS unmatched constraint raised no warning"; missed=1
fi

echo "checking constraints that leave the ports unconstrained, which must fail"
CI_MODE=func CI_DB=$good CI_SDC=tests/cases/floorplan/unconstrained.sdc \
    $openroad -no_splash -exit -log "$folder/unconstrained.log" flow/ci_checks.tcl > /dev/null 2>&1
if sed -n '/^ci: reading/,/^ci: constraints checked/p' "$folder/unconstrained.log" | grep -q "WARNING\|Warning"; then
    sed -n '/^ci: reading/,/^ci: constraints checked/p' "$folder/unconstrained.log" | grep "WARNING\|Warning" | head -2
else
    echo "MISS check_setup raised no warning"; missed=1
fi

if [ $missed -ne 0 ]; then
    echo "bad-input test: MISSED"
    exit 1
fi
echo "bad-input test: every bad input failed on its own item, the filled ones passed theirs and the good one passed"
