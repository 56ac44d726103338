#!/bin/sh
# Bad-input test of the TopMetal2 check

folder=${MEAS_BUILD:-build/meas}/tm2
python=${PYTHON_EXE:-python3}
missed=0

echo "making the test layouts in $folder"
if ! $python tests/cases/tm2/make_gds.py "$folder"; then
    echo "MISS the test layouts could not be made"
    echo "tm2 test: MISSED"
    exit 1
fi

# Run the check on one layout and compare its exit code, verdict and violation count
check() {
    name=$1
    expect_code=$2
    expect_verdict=$3
    expect_violations=$4
    $python scripts/tm2_check.py "$folder/$name.gds" > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt")
    violations=$(sed -n 's/^tm2: \([0-9][0-9]*\) TM2.bR space violations$/\1/p' "$folder/$name.txt")
    if [ $code -ne $expect_code ] || [ "$verdict" != "tm2: $expect_verdict" ]; then
        echo "MISS $name: exit code $code and \"$verdict\", expected $expect_code and tm2: $expect_verdict"
        missed=1
    elif [ "$expect_violations" != "-" ] && [ "$violations" != "$expect_violations" ]; then
        echo "MISS $name: ${violations:-no} violations read, expected $expect_violations"
        missed=1
    else
        echo "$name: $verdict as expected, ${violations:-no} TM2.bR violations"
    fi
}

echo "checking the layout without TopMetal2, which must pass"
check empty 0 PASS 0
echo "checking two TopMetal2 lines 3 um apart along 100 um, which must fail with one violation"
check close 1 FAIL 1
echo "checking layouts with TopMetal2 but no TM2.bR violation, which must still fail"
check apart 1 FAIL 0
check short_run 1 FAIL 0
check narrow 1 FAIL 0
echo "checking a file that is no GDS and a file that does not exist, which must fail"
check garbage 1 FAIL -
check missing 1 FAIL -

if [ $missed -ne 0 ]; then
    echo "tm2 test: MISSED"
    exit 1
fi
echo "tm2 test: every case gave its expected result"
