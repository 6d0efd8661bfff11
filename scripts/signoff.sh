#!/usr/bin/env bash
# Runs the sign-off command on each level and the project's own checks on the built databases, and
# counts them. Every step runs even when one before it failed.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 20 "$out/$name.log"
    fi
}

# SIGN-OFF COMMAND
step signoff-lane signoff run signoff/cal_lane.toml -j 8
step signoff-top signoff run signoff/accordion_cal.toml -j 8

# OWN CHECKS
step check-floorplan make check-floorplan
step clock-lane make clock-lane
step clock-top make clock-top
step timing-flat make timing-flat
step check-scan-lane make check-scan-lane
step check-scan-top make check-scan-top
step check-domains make check-domains
step check-upf make check-upf
step ir-maps make ir-maps
step idle-power make idle-power
step check-reset-x make check-reset-x
step check-powercycle-x make check-powercycle-x

if [ "$failed" -ne 0 ]; then
    echo "signoff: failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
