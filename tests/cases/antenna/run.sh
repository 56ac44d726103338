#!/bin/sh
# Bad-input test of the strict antenna check

folder=${MEAS_BUILD:-build/meas}/antenna
python=${PYTHON_EXE:-python3}
missed=0

echo "making the test layouts in $folder"
if ! $python tests/cases/antenna/make_gds.py "$folder"; then
    echo "MISS the test layouts could not be made"
    echo "antenna test: MISSED"
    exit 1
fi

# Run the check on one layout and compare its exit code, verdict, violation count and first rule
check() {
    name=$1
    expect_code=$2
    expect_verdict=$3
    expect_count=$4
    expect_rule=$5
    $python scripts/antenna_check.py "$folder/$name.gds" --out "$folder/$name" --threads 2 --timeout 600 \
        > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt")
    count=$(sed -n 's/^antenna: \([0-9][0-9]*\) gates break a rule$/\1/p' "$folder/$name.txt")
    rule=$(sed -n 's/^antenna:   \(Ant\.[A-Za-z0-9_.]*\): .*/\1/p' "$folder/$name.txt" | head -1)
    if [ $code -ne $expect_code ] || [ "$verdict" != "antenna: $expect_verdict" ]; then
        echo "MISS $name: exit code $code and \"$verdict\", expected $expect_code and antenna: $expect_verdict"
        missed=1
    elif [ "$expect_count" != "-" ] && [ "$count" != "$expect_count" ]; then
        echo "MISS $name: ${count:-no} violations read, expected $expect_count"
        missed=1
    elif [ "$expect_rule" != "-" ] && [ "$rule" != "$expect_rule" ]; then
        echo "MISS $name: first rule ${rule:-none}, expected $expect_rule"
        missed=1
    else
        echo "$name: $verdict as expected, ${count:-no} violations${rule:+, first $rule}"
    fi
}

echo "checking a gate on a short wire, which must pass"
check short 0 PASS 0 -
echo "checking a gate on 250 um of Metal4 without a diode, which must fail on Metal4"
check long 1 FAIL 1 Ant.b_Metal4
echo "checking the same gate with a diode that Metal1 joins, which must pass"
check diode_metal1 0 PASS 0 -
echo "checking the same gate with a diode that only Metal5 joins, which must fail on Metal4"
check diode_metal5 1 FAIL 1 Ant.b_Metal4
echo "checking a layout without gates, a file that is no GDS and a file that does not exist, which must fail"
check no_gate 1 FAIL - -
check garbage 1 FAIL - -
check missing 1 FAIL - -

# A kit whose deck lacks a place that the strict copy changes must stop the check
kit="$folder/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$kit"
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.5 ? 1 : 0/' "$decks/antenna.drc" > "$kit/antenna.drc"
cp "$decks/sg13g2_tech_default.json" "$kit/"
echo "checking with a kit deck whose diode flag reads otherwise, which must fail"
PDK_ROOT="$folder/kit" $python scripts/antenna_check.py "$folder/long.gds" --out "$folder/changed_kit" \
    > "$folder/changed_kit.txt" 2>&1
code=$?
if [ $code -ne 1 ] || ! grep -q "cannot make the strict deck" "$folder/changed_kit.txt"; then
    echo "MISS changed_kit: exit code $code, expected 1 and the deck refused"
    missed=1
else
    echo "changed_kit: $(tail -1 "$folder/changed_kit.txt") as expected, the deck refused"
fi

if [ $missed -ne 0 ]; then
    echo "antenna test: MISSED"
    exit 1
fi
echo "antenna test: every case gave its expected result"
