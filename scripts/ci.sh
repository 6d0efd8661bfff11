#!/usr/bin/env bash
# Runs the checks of a landing in order and counts them.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

tag=ci
out=build/ci
source scripts/steps.sh

# MODEL AND VECTORS
step model-selftest python3 tests/test_model.py

# FUNCTION, AT BOTH LEVELS
step lock signoff lock
step function-lane signoff run signoff/cal_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_lane
step function-top signoff run signoff/accordion_cal.toml -D lane_views=build/views/cal_lane --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top

# FOUR-STATE SIMULATIONS
step check-reset-x scripts/fourstate/check.sh reset
step check-powercycle-x scripts/fourstate/check.sh powercycle
step check-mutant-load scripts/fourstate/mutant_load.sh

# REGISTER PORT CROSSING WITH WIRE DELAYS
step check-crossing scripts/crossing/check.sh

# FLOW THROUGH PLACEMENT OF THE LANE, EARLY SIGN-OFF, FLOORPLAN
step place-lane make place-lane NUM_CORES=8
step early-lane make early-lane NUM_CORES=8
step early-top make early-top NUM_CORES=8
step check-floorplan make check-floorplan NUM_CORES=8

finish
