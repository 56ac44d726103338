#!/bin/sh
# Bad-input test of the floorplan and constraint checks

good=$1
folder=${FLOW_BUILD:-build/flow}/tests
openroad=${OPENROAD:-openroad}
missed=0
mkdir -p "$folder"

echo "checking the good database, which must pass"
if ! $openroad -no_splash -python -exit scripts/check_floorplan.py "$good" > "$folder/good.txt" 2>&1; then
    echo "MISS good database fails:"; grep FAIL "$folder/good.txt"; missed=1
fi

# Run the bad cases three at a time, each in its own single-threaded session
run_case() {
    case=$1
    $openroad -no_splash -python -exit tests/cases/floorplan/make_bad.py "$good" "$folder" $case > "$folder/$case.make.txt" 2>&1
    if ! grep -q "^wrote" "$folder/$case.make.txt"; then
        echo "MISS $case could not be made:"; tail -3 "$folder/$case.make.txt"; return 1
    fi
    grep "^wrote" "$folder/$case.make.txt"
    if $openroad -no_splash -python -exit scripts/check_floorplan.py "$folder/$case.odb" \
        ${FLOW_BUILD:-build/flow}/floorplan.json > "$folder/$case.txt" 2>&1; then
        echo "MISS $case passed"; return 1
    fi
    echo "$case fails as it must:"; grep FAIL "$folder/$case.txt" | head -3
}

for batch in "turned_sram off_grid_sram moved_pin" "cell_in_halo broken_chain no_metal5_straps"; do
    echo "making and checking $batch, each of which must fail"
    for case in $batch; do
        run_case $case > "$folder/$case.result" 2>&1 &
    done
    wait
    for case in $batch; do
        cat "$folder/$case.result"
        if grep -q "^MISS" "$folder/$case.result"; then
            missed=1
        fi
    done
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
echo "bad-input test: every bad input failed and the good one passed"
