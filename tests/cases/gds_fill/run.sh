#!/bin/sh
# Bad-input test of the density fill

folder=${FILL_BUILD:-build/fill}/test
python=${PYTHON_EXE:-python3}
missed=0

echo "making the test layouts in $folder"
if ! $python tests/cases/gds_fill/make_gds.py "$folder"; then
    echo "MISS the test layouts could not be made"
    echo "gds_fill test: MISSED"
    exit 1
fi

# Run the fill on one layout and compare its exit code and last line
check() {
    name=$1
    input=$2
    expect_code=$3
    expect_verdict=$4
    shift 4
    $python scripts/gds_fill.py "$input" "$folder/${name}_filled.gds" "$@" > "$folder/$name.txt" 2>&1
    code=$?
    verdict=$(tail -1 "$folder/$name.txt" | cut -d: -f1)
    if [ $code -ne $expect_code ] || [ "$verdict" != "$expect_verdict" ]; then
        echo "MISS $name: exit code $code and \"$verdict\", expected $expect_code and $expect_verdict"
        missed=1
    else
        echo "$name: exit code $code and $verdict as expected"
    fi
}

echo "filling the small layout, which must pass"
check small "$folder/small.gds" 0 PASS
echo "filling it against a 70 % minimum, which must fail"
check unreachable "$folder/small.gds" 1 FAIL --min-density 70
echo "filling a file that is no GDS and a file that does not exist, which must fail"
check garbage "$folder/garbage.gds" 2 FAIL
check missing "$folder/missing.gds" 2 FAIL

echo "comparing the filled small layout with its source, which must pass"
if $python tests/cases/gds_fill/compare.py "$folder/small.gds" "$folder/small_filled.gds" > "$folder/compare.txt" 2>&1; then
    echo "compare: PASS as expected"
else
    echo "MISS compare: $(tail -1 "$folder/compare.txt")"
    missed=1
fi
echo "comparing the source with itself minus one Metal2 line, which must fail"
$python - "$folder/small.gds" "$folder/tampered.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
shapes = layout.top_cell().shapes(layout.find_layer(10, 0))
shapes.erase(next(iter(shapes.each())))
layout.write(sys.argv[2])
EOF
if $python tests/cases/gds_fill/compare.py "$folder/small.gds" "$folder/tampered.gds" > "$folder/compare_bad.txt" 2>&1; then
    echo "MISS compare passed a layout with a removed Metal2 line"
    missed=1
else
    echo "compare: $(tail -1 "$folder/compare_bad.txt") as expected"
fi

if [ $missed -ne 0 ]; then
    echo "gds_fill test: MISSED"
    exit 1
fi
echo "gds_fill test: every case gave its expected result"
