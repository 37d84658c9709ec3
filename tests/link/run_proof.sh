#!/bin/bash
# Load link proof
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LINK_PROOF_WORK:-$root/build/link_proof}
timeout=${LINK_PROOF_TIMEOUT:-300}
rm -rf "$work"
mkdir -p "$work"

# Run one task of the proof on one copy of the link
# Only a DONE (PASS) or DONE (FAIL) line counts. A time-out, an error or an
# undecided induction is reported as such and never as a pass.
prove() {
    local name=$1 task=$2 source=$3
    local folder=$work/$name
    mkdir -p "$folder"
    cp "$root/tests/link/btc_load_link.sby" "$root/tests/link/btc_load_link_check.sv" "$folder/"
    cp "$source" "$folder/btc_load_link.v"
    (cd "$folder" && timeout "$timeout" sby -f btc_load_link.sby "$task" > sby.log 2>&1)
    if grep -q "DONE (PASS" "$folder/sby.log"; then
        status=PASS
    elif grep -q "DONE (FAIL" "$folder/sby.log"; then
        status=FAIL
    else
        status=UNDECIDED
    fi
    failed=$(grep -o "failed assertion.*" "$folder/sby.log" | head -1 | sed 's/.* at //')
}

failures=0

# Prove the link as it stands
echo "proving rtl/top/btc_load_link.v"
prove design prove "$root/rtl/top/btc_load_link.v"
echo "  $status"
if [ "$status" != PASS ]; then
    echo "  see $work/design/sby.log"
    failures=$((failures + 1))
fi

# Plant one fault at a time in a copy and expect a counterexample
faults=(
    "pop_without_valid@wire pop = valid && ld_ready\[e\];@wire pop = ld_ready[e];"
    "engines_swapped@{send && send_level, send && !send_level}@{send \&\& !send_level, send \&\& send_level}"
    "head_by_write_select@beat & {WIDTH{read_select\[i\]}}@beat \& {WIDTH{write_select[i]}}"
    "credit_late@assign can_send = (credits != 3'd0) || (returned != 2'b00);@assign can_send = (credits != 3'd0);"
    "credit_lost@returned <= credit;@returned <= {1'b0, credit[0]};"
)
for fault in "${faults[@]}"; do
    IFS='@' read -r name pattern replacement <<< "$fault"
    copy=$work/$name.v
    sed "s@$pattern@$replacement@" "$root/rtl/top/btc_load_link.v" > "$copy"
    if cmp -s "$copy" "$root/rtl/top/btc_load_link.v"; then
        echo "planted fault $name: the pattern is not in the link"
        failures=$((failures + 1))
        continue
    fi
    echo "planted fault $name"
    prove "$name" faults "$copy"
    if [ "$status" = FAIL ]; then
        echo "  FAIL as expected (${failed:-no assertion named})"
    else
        echo "  $status, expected FAIL; see $work/$name/sby.log"
        failures=$((failures + 1))
    fi
done

if [ $failures -eq 0 ]; then
    echo "PASS: load link proof, and every planted fault caught"
else
    echo "FAIL: load link proof, $failures problem(s)"
fi
[ $failures -eq 0 ]
