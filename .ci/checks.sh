#!/usr/bin/env bash
# Every landing: the bench with mutants and coverage, the flow to global placement, the early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/grenadine_ftr.toml
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED"
    fi
}

# SIGNOFF ON THE SOURCES
step bench signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# FLOW TO GLOBAL PLACEMENT
step flow make ci-flow

# CONSTRAINTS ON THE PLACED DATABASE
step early signoff run $config --early build/flow/place.odb --out build/signoff/early

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
