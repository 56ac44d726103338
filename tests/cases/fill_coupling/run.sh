#!/bin/sh
# Bad-input test of the fill coupling measurement

build=${1:-build/flow}
folder=${MEAS_BUILD:-build/meas}/fill_coupling_test
python=${PYTHON_EXE:-python3}
missed=0

# Run the measurement and require exit code 1, a FAIL verdict and a line holding a pattern
check() {
    name=$1
    expect_code=$2
    expect_verdict=$3
    pattern=$4
    shift 4
    $python scripts/fill_coupling.py "$@" > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt" | cut -d: -f1)
    if [ $code -ne $expect_code ] || [ "$verdict" != "$expect_verdict fill_coupling" ]; then
        echo "MISS $name: exit code $code and \"$(tail -1 "$folder/$name.txt")\", expected $expect_code and $expect_verdict"
        missed=1
    elif ! grep -q -- "$pattern" "$folder/$name.txt"; then
        echo "MISS $name: no line with \"$pattern\""
        missed=1
    else
        echo "$name: $(grep -m1 -- "$pattern" "$folder/$name.txt")"
    fi
}

for input in 6_final.odb 6_stream.gds 6_final.gds fill_coupling/fill_coupling.txt; do
    if [ ! -f "$build/$input" ]; then
        echo "MISS $build/$input does not exist, so the test cannot run (make fill-coupling first)"
        echo "fill coupling test: MISSED"
        exit 1
    fi
done
rm -rf "$folder"
mkdir -p "$folder"
echo "not a layout" > "$folder/garbage.gds"
echo "not a database" > "$folder/garbage.odb"

echo "measuring without a database, which must fail"
check missing 1 FAIL "cannot read .*no_such.odb" "$folder/no_such.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/missing"

echo "measuring with a filled GDS that is no GDS, which must fail"
check garbage_gds 1 FAIL "cannot read .*garbage.gds" "$build/6_final.odb" "$build/6_stream.gds" "$folder/garbage.gds" --out "$folder/garbage_gds"

echo "measuring the streamed GDS against itself, which holds no fill and must fail"
check no_fill 1 FAIL "holds no metal beyond" "$build/6_final.odb" "$build/6_stream.gds" "$build/6_stream.gds" --out "$folder/no_fill"

echo "measuring a database that OpenROAD cannot read, which must fail in the extraction"
check garbage_db 1 FAIL "session failed" "$folder/garbage.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/garbage_db"

# Copy the finished run, linking its SPEF and shapes, which a reused run only reads
reuse() {
    name=$1
    mkdir -p "$folder/$name"
    for file in "$build"/fill_coupling/*; do
        case $file in
            *.spef|*/fill_shapes.txt) ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$folder/$name/" ;;
            *) cp "$file" "$folder/$name/" ;;
        esac
    done
}

echo "reporting the finished run again, which must pass"
reuse good
check good 0 PASS "setup WNS, slow" "$build/6_final.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/good" --reuse

echo "reporting it with an unreadable slack line, which must fail"
reuse spoiled
sed -i '5s/\t[-0-9.]*\t/\tabc\t/' "$folder/spoiled/gds_fill.slow_1p08V_125C.tsv"
check spoiled 1 FAIL "cannot parse line 5" "$build/6_final.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/spoiled" --reuse

echo "reporting it with a slack list cut short, which must fail"
reuse short
head -1000 "$build/fill_coupling/no_fill.fast_1p32V_m40C.tsv" > "$folder/short/no_fill.fast_1p32V_m40C.tsv"
check short 1 FAIL "is cut short" "$build/6_final.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/short" --reuse

echo "reporting it with setup below 0 at the slow corner with all fill grounded, which must fail"
reuse negative
awk -F '\t' 'BEGIN { OFS = "\t" }
    $1 == "slack" && $2 == "max" && !done { $4 = "-0.500000"; done = 1 }
    $1 == "worst" && $2 == "max" { $3 = "-0.500000" }
    { print }' "$build/fill_coupling/all_fill.slow_1p08V_125C.tsv" > "$folder/negative/all_fill.slow_1p08V_125C.tsv"
check negative 1 FAIL "with GDS and database fill grounded is -0.500 ns, below 0" "$build/6_final.odb" "$build/6_stream.gds" "$build/6_final.gds" --out "$folder/negative" --reuse

if [ $missed -ne 0 ]; then
    echo "fill coupling test: MISSED"
    exit 1
fi
echo "fill coupling test: every bad input failed and the finished run passed"
