#!/bin/bash
# Load link ready fan-out check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LINK_CONE_WORK:-$root/build/link_cone}
widest=${LINK_CONE_WIDEST:-8}
rm -rf "$work"
mkdir -p "$work"

# List the registers that ld_ready reaches before any flop
# Every flop behind ld_ready is grouped by its register name, and a register
# wider than $widest bits fails the check, as does an empty list.
check() {
    local name=$1 source=$2
    local cone=$work/$name.cone
    if ! timeout 600 yosys -q -l "$work/$name.log" -p "read_slang -D SYNTHESIS --top btc_load_link $source; \
            synth -flatten -top btc_load_link; rename -wire t:*DFF*; \
            tee -q -o $cone select -list w:ld_ready %co*:-[Q] t:*DFF* %i" > /dev/null 2>&1; then
        echo "  yosys failed, see $work/$name.log"
        status=ERROR
        return
    fi
    sed 's/^[^/]*\///; s/\$.*$//; s/\[[0-9]*\]$//' "$cone" | sort | uniq -c > "$work/$name.registers"
    if [ ! -s "$work/$name.registers" ]; then
        echo "  ld_ready reaches no flop"
        status=ERROR
        return
    fi
    awk '{ printf "  %4d bits  %s\n", $1, $2 }' "$work/$name.registers"
    if awk -v widest="$widest" '$1 > widest { found = 1 } END { exit !found }' "$work/$name.registers"; then
        status=FAIL
    else
        status=PASS
    fi
}

failures=0

# Check the link as it stands
echo "checking rtl/top/btc_load_link.v"
check design "$root/rtl/top/btc_load_link.v"
echo "  $status"
if [ "$status" != PASS ]; then
    failures=$((failures + 1))
fi

# Plant a wide enable on ld_ready and expect a failure
copy=$work/beat_write_on_ready.v
sed 's/if (write \&\& write_select\[i\]) begin/if (write \&\& write_select[i] \&\& !ld_ready[e]) begin/' \
    "$root/rtl/top/btc_load_link.v" > "$copy"
if cmp -s "$copy" "$root/rtl/top/btc_load_link.v"; then
    echo "planted fault beat_write_on_ready: the pattern is not in the link"
    failures=$((failures + 1))
else
    echo "planted fault beat_write_on_ready"
    check beat_write_on_ready "$copy"
    if [ "$status" = FAIL ]; then
        echo "  FAIL as expected"
    else
        echo "  $status, expected FAIL"
        failures=$((failures + 1))
    fi
fi

if [ $failures -eq 0 ]; then
    echo "PASS: ld_ready reaches no register wider than $widest bits, and the planted fault is caught"
else
    echo "FAIL: load link ready fan-out, $failures problem(s)"
fi
[ $failures -eq 0 ]
