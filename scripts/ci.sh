#!/bin/bash
set -uo pipefail

build=${BUILD:-build/kielder_mra}
out=build/signoff
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

verdict() {
    local log=$1
    tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
    signoff run signoff/kielder_mra.toml --only lock,design,bench,coverage,mutants --out $out/ci-function | tee $out/ci-function.log
    verdict $out/ci-function.log
}

early_checks() {
    signoff run signoff/kielder_mra.toml --early $build/3_1_gpl.odb --out $out/ci-early | tee $out/ci-early.log
    verdict $out/ci-early.log
}

# the function checks and the flow share no file, so they run side by side
mkdir -p $out
function_checks > $out/ci-function.out 2>&1 &
function_job=$!
step place make ci-place
step early early_checks
step floorplan make check-floorplan
step function wait $function_job
cat $out/ci-function.out

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
