#!/bin/sh
# Bad-input test of the clock report

ideal=${1:-build/flow/3_place.odb}
tree=${2:-build/flow/4_cts.odb}
folder=${MEAS_BUILD:-build/meas}/clock_report_test
missed=0
mkdir -p "$folder"

# Run the report and require its exit code, its last line and a count of lines holding a pattern
check() {
    name=$1
    expect_code=$2
    expect_verdict=$3
    pattern=$4
    expect_count=$5
    shift 5
    python3 scripts/clock_report.py "$@" --out "$folder/$name" > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt" | cut -d: -f1)
    count=$(grep -c -- "$pattern" "$folder/$name.txt")
    if [ $code -ne $expect_code ] || [ "$verdict" != "$expect_verdict clock_report" ]; then
        echo "MISS $name: exit code $code and \"$(tail -1 "$folder/$name.txt")\", expected $expect_code and $expect_verdict"
        grep "^FAIL" "$folder/$name.txt" | head -3
        missed=1
    elif [ "$count" -lt "$expect_count" ]; then
        echo "MISS $name: $count lines with \"$pattern\", expected at least $expect_count"
        missed=1
    else
        echo "$name: $(tail -1 "$folder/$name.txt")"
        grep -- "$pattern" "$folder/$name.txt" | head -2
    fi
}

for database in "$ideal" "$tree"; do
    if [ ! -f "$database" ]; then
        echo "MISS $database does not exist, so the test cannot run"
        echo "clock report test: MISSED"
        exit 1
    fi
done
srams=$(( $(sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/cfe.sv) + 4 ))

echo "checking the placed database before the clock tree, which must fail as ideal"
check ideal 1 FAIL "has no clock tree (ideal clock)" 2 "$ideal"

echo "checking the tree database against a lead window of 5 to 6 ns, which every SRAM must miss"
check window 1 FAIL "slow: .* outside 5.0 to 6.0 ns" $srams "$tree" --lead-window 5.0 6.0

echo "checking a database that does not exist, which must fail"
check missing 1 FAIL "cannot read" 1 "$folder/no_such.odb"

echo "checking the tree database against an open lead window, which must pass"
check open 0 PASS "PASS" 1 "$tree" --lead-window -100 100

if [ $missed -ne 0 ]; then
    echo "clock report test: MISSED"
    exit 1
fi
echo "clock report test: every bad input failed and the tree passed an open window"
