#!/usr/bin/env bash
# Runs the sign-off command on each level and the project's own checks on the built databases, and
# counts them. Every step runs even when one before it failed.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

tag=signoff
source scripts/steps.sh

# SIGN-OFF COMMAND
step signoff-lane signoff run signoff/cal_lane.toml -j 8
step signoff-top signoff run signoff/accordion_cal.toml -D top_variant="${TOP_VARIANT:-base}" -j 8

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
step check-crossing make check-crossing
step check-mutant-load make check-mutant-load

finish
