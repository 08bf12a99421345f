#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
        tail -40 "$log_dir/$name.log"
    fi
}

# Sign-off command on sources, bench, coverage and mutants
step signoff-function signoff run signoff/rayne_tbu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Leaf unit benches
step unit-benches make unit

# Bench runs that must fail on mutated RTL or a wrong expectation
step bench-cases make test-bench-cases

# Flow through placement, its checks, equivalence and early sign-off
step flow-through-placement make ci-flow

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
