#!/bin/sh
# Bad-input test of the GDS comparison

folder=${MEAS_BUILD:-build/meas}/gds_compare
python=${PYTHON_EXE:-python3}
missed=0

echo "making the test layouts in $folder"
if ! $python tests/cases/gds_compare/make_gds.py "$folder" > /dev/null; then
    echo "MISS the test layouts could not be made"
    echo "gds compare test: MISSED"
    exit 1
fi

# Compare one layout with the reference and check the exit code and the verdict
check() {
    name=$1
    expect_code=$2
    expect_line=$3
    $python scripts/gds_compare.py "$folder/reference.gds" "$folder/$name.gds" > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt")
    if [ $code -ne $expect_code ] || ! echo "$verdict" | grep -q "$expect_line"; then
        echo "MISS $name: exit code $code and \"$verdict\", expected $expect_code with \"$expect_line\""
        missed=1
    else
        echo "$name: $verdict"
    fi
}

echo "checking the reference against itself and two changes in metal and via alone, which must pass"
check reference 0 "PASS gds compare"
check metal_only 0 "PASS gds compare"
check same_flat 0 "PASS gds compare"
echo "checking changes to base layers, which must fail"
check activ_moved 1 "FAIL gds compare: layers other than metal and via differ: Activ 1/22"
check gatpoly_in_cell 1 "FAIL gds compare: layers other than metal and via differ: GatPoly 5/0$"
check instance_moved 1 "FAIL gds compare: layers other than metal and via differ: Activ 1/0, GatPoly 5/0"
check text_changed 1 "FAIL gds compare: layers other than metal and via differ: TEXT 63/0"
echo "checking a file that is no GDS and a file that does not exist, which must fail"
check garbage 1 "FAIL gds compare"
check missing 1 "FAIL gds compare"

if [ $missed -ne 0 ]; then
    echo "gds compare test: MISSED"
    exit 1
fi
echo "gds compare test: every case gave its expected result"
