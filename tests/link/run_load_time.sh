#!/bin/bash
# Load time of the workload run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/load_time}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# Add the probe to the design's file list
python3 - "$build/design.json" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
design["files"].append("tests/link/load_time_probe.sv")
json.dump(design, open(sys.argv[1], "w"), indent=2)
PYTHON

# Run the workload with the probe bound into both links
BENCH_DESIGN="$build/design.json" BENCH_ONLY='^test=workload$' BENCH_BUILD="$build" \
    BENCH_THREADS=${BENCH_THREADS:-2} bash tests/top/run_bench.sh | tee "$build/load_time.log"
status=${PIPESTATUS[0]}

# Fail unless every side reported both levels
lines=$(grep -c "FIGURE load_cycles" "$build/load_time.log")
if [ "$status" -ne 0 ] || [ "$lines" -ne 4 ]; then
    echo "FAIL: load time, bench status $status, $lines of 4 load figures"
    exit 1
fi
echo "PASS: load time reported for both levels of both links"
