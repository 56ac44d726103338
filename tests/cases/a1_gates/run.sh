#!/bin/sh
# Bad-input test of the A1 gate count

good=$1
before=$2
folder=${MEAS_BUILD:-build/meas}/a1_gates
openroad=${OPENROAD:-openroad}
missed=0
mkdir -p "$folder"

echo "making the bad databases in $folder"
if ! $openroad -no_splash -python -exit tests/cases/a1_gates/make_bad.py "$good" "$folder" > "$folder/make_bad.txt" 2>&1; then
    tail -3 "$folder/make_bad.txt"
    echo "MISS the bad databases could not be made"
    echo "a1 gates test: MISSED"
    exit 1
fi
grep "^make_bad" "$folder/make_bad.txt"

# Run the count on one database and compare its exit code and the line it must print
check() {
    name=$1
    database=$2
    expect_code=$3
    expect_line=$4
    $openroad -no_splash -python -exit scripts/a1_gates.py "$database" > "$folder/$name.txt" 2>&1
    code=$?
    if [ $code -ne $expect_code ] || ! grep -q "$expect_line" "$folder/$name.txt"; then
        echo "MISS $name: exit code $code, expected $expect_code with \"$expect_line\""
        grep "FAIL\|PASS" "$folder/$name.txt"
        missed=1
    else
        echo "$name: exit code $code and \"$(grep -m1 "$expect_line" "$folder/$name.txt" | sed 's/^ *//')\", as expected"
    fi
}

echo "checking the A1 database, which must pass"
check good "$good" 0 "PASS a1 gates"
echo "checking every free compare gate added to the margin, which must fail"
check margin_over "$folder/margin_over.odb" 1 "FAIL a1 gates: the margin change uses 3[1-9] gates, over 30"
echo "checking a grid spare in use, which must fail"
check grid_used "$folder/grid_used.odb" 1 "FAIL a1 gates: spare cells outside the change groups"
echo "checking the A0 database, where no change is laid, which must fail"
check before "$before" 1 "FAIL a1 gates: no gate of the margin change"
echo "checking a file that does not exist, which must fail"
check missing "$folder/missing.odb" 1 "FAIL a1 gates: cannot read"

if [ $missed -ne 0 ]; then
    echo "a1 gates test: MISSED"
    exit 1
fi
echo "a1 gates test: every case gave its expected result"
