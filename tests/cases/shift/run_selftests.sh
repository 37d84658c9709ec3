#!/bin/bash
# Shift constraint checks on their bad cases
#
# Runs the flow's CI checks in shift mode on the placed engine with each bad
# SDC here and expects each to fail on its own check. WORK_HOME must hold
# results/asap7/btc_engine/base/3_5_place_dp.odb, as make engine-place leaves
# it in build/btc_engine.
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK_HOME=${WORK_HOME:-$ROOT/build/btc_engine}
BTC_BUILD=${BTC_BUILD:-$ROOT/build}
NUM_CORES=${NUM_CORES:-2}
CASES=$ROOT/tests/cases/shift
DATABASE=$WORK_HOME/results/asap7/btc_engine/base/3_5_place_dp.odb

if [ ! -f "$DATABASE" ]; then
  echo "FAIL: no placed engine at $DATABASE"
  exit 1
fi

failures=0

# Run one bad case and look for the check that must fail
expect_failure() {
  local sdc=$1 check=$2
  local stem=ci_shift_$(basename "$sdc" .sdc)
  local log=$WORK_HOME/logs/asap7/btc_engine/base/$stem.log
  echo "Shift CI checks with $(basename "$sdc"), expected to fail on: $check"
  rm -f "$log"
  if make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$ROOT/flow/btc_engine/config.mk" \
      WORK_HOME="$WORK_HOME" BTC_BUILD="$BTC_BUILD" NUM_CORES="$NUM_CORES" \
      run RUN_SCRIPT="$ROOT/flow/scripts/ci_checks.tcl" RUN_LOG_NAME_STEM="$stem" \
      CI_DATABASE=3_5_place_dp.odb CI_SDC="$sdc" CI_MODE=shift > /dev/null 2>&1; then
    echo "FAIL: the checks passed"
    failures=$((failures + 1))
  elif [ ! -f "$log" ]; then
    echo "FAIL: no log at $log"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL: $check" "$log"; then
    echo "FAIL: the checks failed, but not on '$check'; see $log"
    failures=$((failures + 1))
  else
    grep "^FAIL: $check" "$log"
  fi
}

expect_failure "$CASES/engine_scan_in_untimed.sdc" "every port timed in mode shift"
expect_failure "$CASES/engine_no_match.sdc" "constraints match their objects"
expect_failure "$CASES/engine_port_case.sdc" "every endpoint constrained and clocked"
expect_failure "$CASES/engine_port_case.sdc" "every port timed in mode shift"

if [ $failures -gt 0 ]; then
  echo "shift selftests: $failures FAILED"
  exit 1
fi
echo "shift selftests: PASS"
