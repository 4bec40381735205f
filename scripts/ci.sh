#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED"
        failed=$((failed + 1))
    fi
}

# Sources, bench and lock
step bench signoff run signoff/mle.toml --only lock,design,bench,mutants --out build/signoff/ci_bench -j 8

# Flow through global placement, with its own checks
step place make place THREADS=4
step floorplan make check_floorplan THREADS=4
# The equivalence of the placed netlist to the RTL gave no answer within its
# time budget in any job tried (the equivalence run record), so it stays out of
# CI and open until a job that decides it is found.
step early signoff run signoff/mle.toml --early build/flow/3_5_place_dp.def --out build/signoff/ci_early -j 4

echo "$passed passed, $failed failed"
test "$failed" -eq 0
