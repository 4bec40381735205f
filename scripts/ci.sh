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

# Sources, bench, mutants and coverage, the last since the RTL freeze
step bench signoff run signoff/mle.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench -j 8

# Short core resets as a partner frame arrives, and the runs beyond the
# sign-off's twelve
step short_resets make short_resets
step stress_runs make stress_runs
step cdc_runs make cdc_runs

# Four-state reset simulation of the RTL
step reset_rtl make reset_sim_rtl
step reset_bad make reset_sim_bad

# Flow through global placement, with its own checks
step place make place THREADS=4
step floorplan make check_floorplan THREADS=4
step equiv make equiv THREADS=4
step reset_placed make reset_sim_netlist NETLIST=build/flow/3_place.v
step scan make scan_sim NETLIST=build/flow/3_place.v
step scan_bad make scan_sim_bad NETLIST=build/flow/3_place.v
step early signoff run signoff/mle.toml --early build/flow/3_5_place_dp.def --out build/signoff/ci_early -j 4

echo "$passed passed, $failed failed"
test "$failed" -eq 0
