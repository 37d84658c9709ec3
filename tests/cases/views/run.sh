#!/usr/bin/env bash
# View comparison on its own cases

set -u
cd "$(dirname "$0")/../../.."
CASES=tests/cases/views
WORK=${VIEWS_WORK:-build/ownchecks/views}
PYTHON=${PYTHON:-python3}
passed=0
failed=0
mkdir -p "$WORK"

source tests/lib/run_case.sh

# Compare the early view with one final view of the cases
# views_case NAME pass|fail PATTERN FINAL [OPTIONS...]
views_case() {
  local name=$1 expected=$2 pattern=$3 final=$4
  shift 4
  run_case "$name" "$expected" "$pattern" $PYTHON scripts/compare_views.py --early $CASES/early.lib \
    --final $CASES/$final --allowance 10 --table "$WORK/$name.tsv" "$@"
}

# Views that agree within the allowance
views_case same_view pass "PASS: 5 pins compared, 0 outside" early.lib --fail-outside
views_case within pass "PASS: 5 pins compared, 0 outside" final_within.lib --fail-outside

# A pin beyond the allowance
views_case moved_reported pass "OUTSIDE ld_data\[0\]: hold -25.00 ps against 10 ps" final_moved.lib
views_case moved_fails fail "FAIL: 5 pins compared, 1 outside the allowance of 10 ps" final_moved.lib --fail-outside

# Moves judged by the side of the top's timing they hurt
# A falling hold is safe for the top, a rising one and a rising maximum
# clock-to-output are not.
views_case sides_safe pass "PASS: .*\(0 pins outside a side's allowance\)" final_moved.lib \
  --allowance 30 --hold-allowance 10 --setup-allowance 10 --fail-outside
views_case sides_hold fail "OUTSIDE hold side: ld_data\[0\] hold \+25.00 ps against 10 ps" final_risk.lib \
  --allowance 30 --hold-allowance 10 --setup-allowance 30 --fail-outside
views_case sides_setup fail "OUTSIDE setup side: dec_valid clock_to_out_max \+20.00 ps against 10 ps" final_risk.lib \
  --allowance 30 --hold-allowance 30 --setup-allowance 10 --fail-outside
views_case sides_reported pass "hold side: largest move toward risk \+25.00 ps \(ld_data\[0\] hold\)" final_risk.lib

# Views that cannot be compared
views_case truncated fail "final_truncated.lib:82: line not understood" final_truncated.lib
views_case bad_value fail "final_bad_value.lib:148: '-122.0O000' is not a number" final_bad_value.lib
views_case unknown_line fail "'sdf_cond' not understood in a timing group of ld_valid" final_unknown_line.lib
views_case missing_arc fail "hold_rising arc of ld_data\[0\] from clk is only in the early view" final_missing_arc.lib
views_case missing_pin fail "pin ld_data\[1\] is only in the early view" final_missing_pin.lib
views_case no_pins fail "the cell engine_case has no pins" no_pins.lib
views_case other_corner fail "the views are of different corners" final_other_corner.lib
views_case no_file fail "no_such_view.lib: No such file or directory" no_such_view.lib

echo "views selftests: $passed ok, $failed wrong"
[ $failed -eq 0 ]
