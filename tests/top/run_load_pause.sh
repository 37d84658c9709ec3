#!/usr/bin/env bash
# Engine load pause runs
set -u

cd "$(dirname "$0")/../.."

# Pause runs, each a sign-off run with pauses forced at the engines' load ports
runs="+test=workload +pause=sweep
+test=commit +seed=6 +pause=sweep
+test=workload +pause=random +pause_percent=10 +pause_seed=1
+test=workload +pause=random +pause_percent=40 +pause_seed=2
+test=backpressure +seed=8 +pause=random +pause_percent=20 +pause_seed=3
+test=core_reset_traffic +seed=2 +pause=random +pause_percent=20 +pause_seed=4
+test=fabric_reset_commit +seed=12 +pause=random +pause_percent=25 +pause_seed=5"

# Add every sign-off run without pauses when PAUSE_SURVEY is 1, to count the engines' own ready stalls
if [ "${PAUSE_SURVEY:-0}" = 1 ]; then
  survey=$(python3 -c 'import json; print("\n".join(p + " +pause=none" for p in json.load(open("design.json"))["bench"]["plusargs"]))') || {
    echo "cannot read the sign-off runs from design.json"
    exit 1
  }
  runs="$runs
$survey"
fi

export BENCH_BUILD=${BENCH_BUILD:-/tmp/bench_pause}
export BENCH_TOP=btc_top_pause_tb
export BENCH_SOURCES=tb/btc_top_pause_tb.sv
export BENCH_RUNS=$runs
export BENCH_TIMEOUT=${BENCH_TIMEOUT:-300}
echo "load pause runs in $BENCH_BUILD"
failed=0
if ! bash tests/top/run_bench.sh; then
  failed=1
fi

# Self-test: a sweep or a random pattern that cannot reach every case must fail
# ahb_protocol loads one frame, into engines 0 and 1 only.
cases=("+test=ahb_protocol +seed=10 +pause=sweep|load pause sweep reached"
       "+test=ahb_protocol +seed=10 +pause=random +pause_percent=20|engine 2 was never paused")
if [ -x "$BENCH_BUILD/obj/bench" ]; then
  for case in "${cases[@]}"; do
    run=${case%%|*}
    expected=${case#*|}
    log="$BENCH_BUILD/self_test.$(echo "$run" | sed 's/^+//; s/ +/,/g').log"
    echo "self-test $run"
    # shellcheck disable=SC2086
    timeout "$BENCH_TIMEOUT" "$BENCH_BUILD/obj/bench" +verilator+seed+1 $run +period_ns=0.909 > "$log" 2>&1
    if grep -q "BENCH FAIL $expected\|BENCH FAIL load pauses: $expected" "$log"; then
      echo "  failed as expected: $(grep -m1 'BENCH FAIL' "$log")"
    else
      echo "  MISS: no BENCH FAIL with \"$expected\", see $log"
      failed=1
    fi
  done
else
  echo "self-test cannot run: no bench in $BENCH_BUILD/obj"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "LOAD PAUSE PASS"
else
  echo "LOAD PAUSE FAIL"
  exit 1
fi
