#!/usr/bin/env bash
# Runs the checks of a landing in order and counts them.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# MODEL AND VECTORS
step model-selftest python3 tests/test_model.py

# FUNCTION, AT BOTH LEVELS
step lock signoff lock
step function-lane signoff run signoff/cal_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_lane
step function-top signoff run signoff/accordion_cal.toml -D lane_views=build/views/cal_lane --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top

# FOUR-STATE SIMULATIONS
step check-reset-x scripts/fourstate/check.sh reset
step check-powercycle-x scripts/fourstate/check.sh powercycle

# FLOW THROUGH PLACEMENT OF THE LANE, EARLY SIGN-OFF, FLOORPLAN
step place-lane make place-lane NUM_CORES=8
step early-lane make early-lane NUM_CORES=8
step early-top make early-top NUM_CORES=8
step check-floorplan make check-floorplan NUM_CORES=8

if [ "$failed" -ne 0 ]; then
    echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
