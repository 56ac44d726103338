#!/bin/sh
# Bad-input test of the CI script's step counting

folder=${MEAS_BUILD:-build/meas}/ci_run
missed=0
rm -rf "$folder"
mkdir -p "$folder/tree/.ci" "$folder/bin"
cp .ci/run "$folder/tree/.ci/run"

# Stand in for make, failing the target named in CI_FAIL_TARGET
cat > "$folder/bin/make" <<'MAKE'
#!/bin/sh
echo "make $*"
for argument in "$@"; do
    if [ "$argument" = "$CI_FAIL_TARGET" ]; then
        echo "failing $argument on purpose"
        exit 1
    fi
done
MAKE
chmod +x "$folder/bin/make"
bin=$(cd "$folder/bin" && pwd)

# Run the script with one target failing and compare its exit code, count and step line
check() {
    name=$1
    target=$2
    expect_code=$3
    expect_count=$4
    expect_line=$5
    CI_FAIL_TARGET=$target PATH="$bin:$PATH" bash "$folder/tree/.ci/run" > "$folder/$name.txt" 2>&1
    code=$?
    count=$(tail -1 "$folder/$name.txt")
    if [ $code -ne $expect_code ] || [ "$count" != "$expect_count" ]; then
        echo "MISS $name: exit code $code and \"$count\", expected $expect_code and \"$expect_count\""
        missed=1
    elif ! grep -q "$expect_line" "$folder/$name.txt"; then
        echo "MISS $name: no line \"$expect_line\""
        missed=1
    else
        echo "$name: exit code $code, \"$count\" as expected"
    fi
}

echo "running every step with none failing, which must pass"
check none none 0 "7 passed, 0 failed" "ci: early *passed"
echo "failing one step in each lane, which must fail and still run the rest"
check four_state four-state 1 "6 passed, 1 failed" "ci: four-state *FAILED"
check flow ci-flow 1 "6 passed, 1 failed" "ci: early *passed"
check test test 1 "6 passed, 1 failed" "ci: step test FAILED"

if [ $missed -ne 0 ]; then
    echo "ci_run test: MISSED"
    exit 1
fi
echo "ci_run test: every case gave its expected result"
