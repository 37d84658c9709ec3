#!/usr/bin/env bash
# ECO figure checks on their own case

set -u
cd "$(dirname "$0")/../.."
export BTC_ROOT=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CASE=tests/cases/eco/eco_case.tcl
WORK=${ECO_WORK:-build/eco/selftests}
passed=0
failed=0
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Run one case and compare its outcome and message with the expected ones
source tests/lib/run_case.sh

# Measure the case with the settings given
# OpenROAD exits with 0 after an error in a script, so the error is searched
# for in its log as well.
# measure CORNERS PERIOD LOAD CLOCK_LOAD LATE TIGHTEN
measure() {
  local log="$WORK/measure.out"
  CASE_CORNERS=$1 CASE_PERIOD=$2 CASE_LOAD=$3 CASE_CLOCK_LOAD=$4 CASE_LATE=$5 CASE_TIGHTEN=$6 \
    openroad -no_init -exit -threads 1 $CASE > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -ne 0 ] || grep -q "^Error" "$log"; then
    return 1
  fi
}

# A case that meets every figure, then one figure broken at a time
corners="slow fast typical"
run_case eco_met pass "ECO figures: every figure met" measure "$corners" 909 4 0 0 0
run_case eco_setup fail "setup_ps .* MISS" measure "$corners" 120 4 0 0 0
run_case eco_hold fail "hold_ps .* MISS" measure "$corners" 909 4 0 0 300
run_case eco_slew fail "slew_pins .* MISS" measure "$corners" 909 400 0 0 0
run_case eco_port_skew fail "port_skew_ps .* MISS .*u_(in|out)_reg" measure "$corners" 909 4 0 1 0
run_case eco_clock_slew fail "clock_slew_ps .* MISS .*typical" measure "$corners" 909 4 60 0 0

# A session without the typical corner can't measure the clock slew
run_case eco_no_typical fail "no typical corner" measure "slow fast" 909 4 0 0 0

echo "ECO figure self-tests: $passed as expected, $failed wrong"
[ $failed -eq 0 ]
