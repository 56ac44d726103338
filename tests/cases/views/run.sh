#!/bin/sh
# Bad-input test of the view check and the views' constraints

good=${1:-build/flow/views}
folder=${MEAS_BUILD:-build/meas}/views_test
openroad=${OPENROAD:-openroad}
missed=0
mkdir -p "$folder"

if [ ! -f "$good/check.txt" ]; then
    echo "MISS $good/check.txt does not exist: build the views first (make views)"
    echo "views test: MISSED"
    exit 1
fi

echo "making the bad views in $folder"
if ! ${PYTHON_EXE:-python3} tests/cases/views/make_bad.py "$good" "$folder"; then
    echo "MISS the bad views could not be made"
    echo "views test: MISSED"
    exit 1
fi

# Run the check on one folder and require its exit code and the exact set of failed checks
check() {
    name=$1
    expect_code=$2
    expect_failed=$3
    $openroad -no_splash -python -exit flow/views/check_views.py "$folder/$name" flow/pin_order.txt > "$folder/$name.txt" 2>&1
    code=$?
    failed=$(sed -n 's/^views: FAIL \([^:]*\):.*/\1/p' "$folder/$name.txt" | sort | tr '\n' '|')
    if [ $code -ne $expect_code ] || [ "$failed" != "$expect_failed" ]; then
        echo "MISS $name: exit code $code with failed checks \"$failed\", expected $expect_code with \"$expect_failed\""
        missed=1
    else
        echo "$name: exit code $code, failed checks \"$failed\" as expected"
    fi
}

echo "checking the good views, which must pass"
mkdir -p "$folder/good"
for view in "$good"/cfe*; do
    ln -sf "$(readlink -f "$view")" "$folder/good/$(basename "$view")"
done
check good 0 ""

echo "checking each bad copy, which must fail on its own check"
while IFS='|' read -r name checks; do
    expected=$(echo "$checks" | tr '|' '\n' | sort | tr '\n' '|')
    check "$name" 1 "$expected"
done < "$folder/cases.txt"

echo "checking the views' constraints, which must drop set_driving_cell and refuse what they cannot drop"
python3 flow/views/views_sdc.py constraints/cfe_func.sdc "$folder/liberty.sdc" > "$folder/views_sdc.txt" 2>&1
if [ $? -ne 0 ] || grep -q "^ *set_driving_cell" "$folder/liberty.sdc" || ! grep -q "^set_case_analysis 0 \[get_ports scan_en\]" "$folder/liberty.sdc"; then
    echo "MISS the functional constraints did not give a views SDC without set_driving_cell"
    missed=1
else
    echo "views_sdc: the functional constraints give $(grep -c . "$folder/liberty.sdc") lines without set_driving_cell"
fi
printf 'create_clock -name core_clk -period 7 [get_ports core_clk]\nset_driving_cell -lib_cell sg13g2_buf_2 \\\n    -pin X [all_inputs]\n' > "$folder/continued.sdc"
printf 'create_clock -name core_clk -period 7 [get_ports core_clk]\nsource [file join [file dirname [info script]] no_such.sdc]\n' > "$folder/lost_source.sdc"
for bad in continued lost_source; do
    if python3 flow/views/views_sdc.py "$folder/$bad.sdc" "$folder/$bad.out" > "$folder/$bad.txt" 2>&1; then
        echo "MISS views_sdc passed $bad.sdc"
        missed=1
    else
        echo "views_sdc: $bad.sdc refused, $(tail -1 "$folder/$bad.txt")"
    fi
done

if [ $missed -ne 0 ]; then
    echo "views test: MISSED"
    exit 1
fi
echo "views test: every bad view failed its own check and the good views passed"
