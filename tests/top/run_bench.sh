#!/usr/bin/env bash
# Top testbench runs
set -u

cd "$(dirname "$0")/../.."
build=${BENCH_BUILD:-${BUILD_DIR:-/tmp/bench_top}}
jobs=${BENCH_THREADS:-${JOBS:-2}}
period=${PERIOD_NS:-0.909}
mkdir -p "$build"

# Take design files and runs from design.json when it lists them
# BENCH_DESIGN names another design.json for the file list, such as the one of a copied tree
files=()
includes=()
runs=()
design=${BENCH_DESIGN:-design.json}
if [ -f "$design" ]; then
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("files") or []))' "$design")
  mapfile -t includes < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("inc") or []))' "$design")
  mapfile -t runs < <(python3 -c 'import json; print("\n".join((json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))')
fi

# Take the bench top, its added sources and its runs from the caller when given
# BENCH_RUNS holds one plusargs entry a line.
top=${BENCH_TOP:-btc_top_tb}
sources=(tb/btc_top_tb.sv ${BENCH_SOURCES:-})
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs <<< "$BENCH_RUNS"
fi
if [ ${#files[@]} -eq 0 ]; then
  mapfile -t files < <(find rtl -name '*.v' -o -name '*.sv' | sort)
fi

# Take the design from another tree (a copy of rtl/ with a planted fault) when BENCH_RTL_ROOT names one
rtl_root=${BENCH_RTL_ROOT:-}
if [ -n "$rtl_root" ]; then
  echo "design files from $rtl_root"
  for index in "${!files[@]}"; do
    files[index]="$rtl_root/${files[index]}"
  done
fi

# Add the memory models that design.json leaves to the macro entries
for model in ${rtl_root:+$rtl_root/}rtl/macros/*.v; do
  if [[ " ${files[*]} " != *" $model "* ]]; then
    files+=("$model")
  fi
done

# Put a gate netlist of the top in place of its own RTL when BENCH_NETLIST names one
# The engines and memories stay RTL, and the cells come from the approved Liberty views.
netlist=${BENCH_NETLIST:-}
if [ -n "$netlist" ]; then
  echo "top from the netlist $netlist"
  kept=()
  for file in "${files[@]}"; do
    if [[ $file != *rtl/top/* ]]; then
      kept+=("$file")
    fi
  done
  files=("$netlist" "${kept[@]}")
  libraries=(${BENCH_LIBS:-build/lib/*_SS_*.lib.gz})
  reads=""
  for library in "${libraries[@]}"; do
    reads+="read_liberty -ignore_miss_func $library; "
  done
  if ! yosys -q -l "$build/cells.log" -p "${reads}write_verilog -noattr $build/cells.v" > /dev/null 2>&1; then
    echo "cell models failed, see $build/cells.log"
    exit 1
  fi
  files+=("$build/cells.v")
fi

if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=core_reset_traffic,counter_copy_reset +seed=2"
    "+test=core_reset_output,status_fabric_reset +seed=3"
    "+test=status_power_on,fabric_reset +seed=4"
    "+test=first_access +seed=5"
    "+test=commit +seed=6"
    "+test=ahb_in_core_reset +seed=7"
    "+test=backpressure +seed=8"
    "+test=status_core_first,sof +seed=9"
    "+test=ahb_protocol +seed=10"
    "+test=commit_twice +seed=11"
    "+test=fabric_reset_commit +seed=12"
  )
fi
include_flags=()
for folder in "${includes[@]}"; do
  include_flags+=("-I$folder")
done

# Model the kit's clock gates, whose Verilog view uses primitives that Verilator
# lacks and whose Liberty view gives no function
if grep -q 'ICGx1_ASAP7_75t_' "${files[@]}" && ! grep -q 'module ICGx1_ASAP7_75t_R' "${files[@]}"; then
  echo "// Clock gate models for simulation" > "$build/kit_cells.v"
  for flavour in R L SL; do
    cat >> "$build/kit_cells.v" <<EOF
module ICGx1_ASAP7_75t_$flavour (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
  files+=("$build/kit_cells.v")
fi

# Build the bench with the design
echo "building $top from ${#files[@]} design files in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$top" -Itb "${include_flags[@]}" --Mdir "$build/obj" -o bench \
    --build-jobs "$jobs" -CFLAGS -O1 "${files[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run every entry from the project root
# BENCH_STARTS repeats each run from other initial states: ones fills every
# register, memory and unset bench variable with ones, seedN with random
# values drawn from seed N.
starts=(${BENCH_STARTS:-zeros})
passed=0
failed=0
for run in "${runs[@]}"; do
  for start in "${starts[@]}"; do
    case $start in
      zeros) start_args=(+verilator+seed+1) ;;
      ones) start_args=(+verilator+seed+1 +verilator+rand+reset+1) ;;
      seed[0-9]*) start_args=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}") ;;
      *) echo "unknown start $start, expected zeros, ones or seedN"; exit 1 ;;
    esac
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    # BENCH_ONLY picks runs by a pattern on their names
    if [ -n "${BENCH_ONLY:-}" ] && ! [[ $name =~ $BENCH_ONLY ]]; then
      continue
    fi
    if [ "$start" != zeros ]; then
      name="$name.$start"
    fi
    log="$build/run.$name.log"
    echo "run $name"
    # Stop a run after BENCH_TIMEOUT seconds of wall time when it is set
    limit=()
    if [ -n "${BENCH_TIMEOUT:-}" ]; then
      limit=(timeout "$BENCH_TIMEOUT")
    fi
    # shellcheck disable=SC2086
    "${limit[@]}" "$build/obj/bench" "${start_args[@]}" $run "+period_ns=$period" > "$log" 2>&1
    code=$?
    if [ $code -eq 124 ] && [ -n "${BENCH_TIMEOUT:-}" ]; then
      echo "BENCH FAIL time-out after $BENCH_TIMEOUT s of wall time" >> "$log"
    fi
    last=$(grep -v '^- \|^FIGURE \|^[[:space:]]*$' "$log" | tail -1)
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    grep '^FIGURE ' "$log" | sed 's/^/  /'
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
      passed=$((passed + 1))
      echo "  pass (${seconds:-?} s)"
    else
      failed=$((failed + 1))
      reason=$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' "$log")
      echo "  FAIL (${seconds:-?} s): ${reason:-$last}"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
