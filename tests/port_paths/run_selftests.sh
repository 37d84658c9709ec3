#!/usr/bin/env bash
# Port skew and port path checks on their own case

set -u
cd "$(dirname "$0")/../.."
export BTC_ROOT=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CASE=tests/cases/port_paths/port_paths_case.tcl
WORK=${PORT_PATHS_WORK:-build/port_paths/selftests}
PYTHON=${PYTHON:-python3}
passed=0
failed=0
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Run one case and compare its outcome and message with the expected ones
source tests/lib/run_case.sh

# Run a step of the case in OpenROAD
# OpenROAD exits with 0 after an error in a script, so the error is searched
# for in its log as well.
case_step() {
  local log="$WORK/step_$1_${2:-0}.log"
  CASE_WORK=$WORK CASE_STEP=$1 CASE_TARGET=${2:-0} openroad -no_init -exit -threads 1 $CASE > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -ne 0 ] || grep -q "^Error" "$log"; then
    return 1
  fi
}

# Run the check on a database of the case
check_step() {
  PORT_PATHS_DATABASE=$WORK/$1 PORT_PATHS_REFERENCE=$WORK/port_paths.tsv PORT_PATHS_OUTPUT=$WORK/$2 \
    openroad -no_init -exit -threads 1 flow/scripts/check_port_paths.tcl > "$WORK/$2.log" 2>&1
  local status=$?
  cat "$WORK/$2.log"
  if [ $status -ne 0 ] || grep -q "^Error" "$WORK/$2.log"; then
    return 1
  fi
}

# Port skew
run_case port_skew_over fail "Port skew slow: .* OVER the 5.0 ps target" case_step skew 5.0
run_case port_skew_within pass "Port skew slow: .* within the 100.0 ps target" case_step skew 100.0

# Port paths of the case and of a copy with one clock buffer resized
rm -f "$WORK/protected.odb" "$WORK/changed.odb" "$WORK/port_paths.tsv"
run_case port_paths_protect pass "Port paths protected: 6 cells, 9 nets" case_step protect
run_case port_paths_change pass "Port paths protected: 6 cells, 9 nets" case_step change
run_case port_paths_same pass "check_port_paths: PASS: 6 cells and 9 nets unchanged" \
  check_step protected.odb same.tsv
run_case port_paths_resized fail "cell u_delay2: master BUFx4_ASAP7_75t_L -> BUFx8_ASAP7_75t_L" \
  check_step changed.odb changed.tsv
run_case port_paths_missing_database fail "no_such.odb does not exist" check_step no_such.odb missing.tsv

# Lists that are broken or differ, made from the case's own list
list_case() {
  awk -F '\t' -v OFS='\t' "$1" "$WORK/port_paths.tsv" > "$WORK/$2"
}
list_case '$2 == "u_in_reg" { $5 += 216 } { print }' moved.tsv
list_case '$2 == "c2" { $9 = $9 " hold_buffer/A" } { print }' rewired.tsv
list_case '$2 == "n_out" { $3 = 0 } { print }' unprotected.tsv
list_case 'NR == 4 { print $1, $2, $3; next } { print }' truncated.tsv
run_case port_paths_list_moved fail "cell u_in_reg: x [0-9]+ -> [0-9]+" \
  $PYTHON scripts/check_port_paths.py $WORK/port_paths.tsv $WORK/moved.tsv
run_case port_paths_list_rewired fail "net c2: pins lost \\[\\], gained \\['hold_buffer/A'\\]" \
  $PYTHON scripts/check_port_paths.py $WORK/port_paths.tsv $WORK/rewired.tsv
run_case port_paths_list_unprotected fail "net n_out: not protected in the reference" \
  $PYTHON scripts/check_port_paths.py $WORK/unprotected.tsv $WORK/unprotected.tsv
run_case port_paths_list_truncated fail "line 4 not understood" \
  $PYTHON scripts/check_port_paths.py $WORK/port_paths.tsv $WORK/truncated.tsv
run_case port_paths_list_missing fail "cannot read" \
  $PYTHON scripts/check_port_paths.py $WORK/port_paths.tsv $WORK/no_such.tsv

echo "port path self-tests: $passed as expected, $failed wrong"
[ $failed -eq 0 ]
