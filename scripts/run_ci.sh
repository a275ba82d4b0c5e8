#!/usr/bin/env bash
# Every check of a landing, in order, with a pass or fail line for each
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

step model python3 -m pytest model -q
step function signoff run signoff/loimaa.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step function_revb signoff run signoff/loimaa_revb.toml --only lock,design -j 8 --out build/signoff/ci_function_revb
step flow make ci-flow
step floorplan make check-floorplan
step equivalence make equivalence
step early make early
step early_revb signoff run signoff/loimaa_revb.toml --early build/loimaa/3_place.def -j 8 --out build/signoff/ci_revb.early

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
