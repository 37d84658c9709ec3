#!/bin/bash
# SISO unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${CASES:-$root/tests/cases/siso}
build=${BUILD_DIR:-/tmp/siso/bench}
jobs=${JOBS:-2}

# Run at each PATTERNS_PER_CYCLE given, 4 and 8 by default
patterns=("$@")
if [ ${#patterns[@]} -eq 0 ]; then
    patterns=(4 8)
fi

for file in count.hex in.hex param.hex out_e.hex out_d.hex; do
    if [ ! -r "$cases/$file" ]; then
        echo "FAIL: $cases/$file is missing"
        exit 1
    fi
done

sources=$(ls "$root"/rtl/engine/btc_siso*.v "$root"/rtl/engine/btc_least_*.v "$root"/rtl/engine/btc_gf64_*.v \
    "$root"/rtl/engine/btc_hard_syndrome.v "$root"/rtl/engine/btc_pattern_syndrome.v "$root"/rtl/engine/btc_bch_decoder.v \
    "$root"/rtl/engine/btc_reliability_lookup.v "$root"/rtl/engine/btc_candidate_metric.v "$root"/rtl/engine/btc_competitor*.v \
    "$root"/rtl/engine/btc_group_best.v "$root"/rtl/engine/btc_summary_*.v "$root"/rtl/engine/btc_soft_output.v \
    "$root"/rtl/engine/btc_alpha_thresholds.v)

status=0
for p in "${patterns[@]}"; do
    echo "== building the bench at P = $p"
    dir=$build/p$p
    mkdir -p "$dir"
    if ! verilator --binary --timing -j "$jobs" -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
        --top-module btc_siso_unit_tb -GPATTERNS_PER_CYCLE="$p" --Mdir "$dir/obj" -o btc_siso_unit_tb \
        "$root/tests/siso/btc_siso_unit_tb.sv" $sources > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        echo "FAIL: the bench did not build at P = $p"
        status=1
        continue
    fi
    echo "== running the bench at P = $p"
    "$dir/obj/btc_siso_unit_tb" +cases="$cases" | tee "$dir/run.log"
    if ! grep -q "^PASS" "$dir/run.log"; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS: SISO unit bench at P = ${patterns[*]}"
else
    echo "FAIL: SISO unit bench at P = ${patterns[*]}"
fi
exit $status
