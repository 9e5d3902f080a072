#!/bin/sh
# =============================================================================
# run_bench.sh  Builds the top-level testbench in Verilator and runs it
# =============================================================================
# Run from anywhere: tb/run_bench.sh. DESIGN may name other design sources,
# BENCH_DEFINES the design's defines as NAME=VALUE words (a grade's, as its
# design description gives them), and BENCH_PERIOD_NS the core_clk period
# in ns (the bench's default, the 1.125 GHz grade, if unset), added last to
# every run as the sign-off command does. RUNS names the list of runs, one
# plusarg set a line (tb/runs.txt if unset).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/tb/verilator}
runs=${RUNS:-tb/runs.txt}
mkdir -p "$build"
if [ ! -f "$runs" ]; then
  echo "run list $runs does not exist" >&2
  exit 1
fi

# Design sources
if [ -z "${DESIGN:-}" ]; then
  if [ ! -f rtl/julier_bb.sv ]; then
    echo "rtl/julier_bb.sv does not exist yet" >&2
    exit 1
  fi
  DESIGN="rtl/julier_pkg.sv $(ls rtl/lib/*.sv rtl/*.sv | grep -v julier_pkg.sv | tr '\n' ' ') $(ls tb/models/*.v | tr '\n' ' ')"
fi

# Build
defines=""
for define in ${BENCH_DEFINES:-}; do
  defines="$defines -D$define"
done
[ -z "$defines" ] || echo "defines$defines"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module julier_bb_tb --Mdir "$build/obj" -o julier_bb_tb $defines \
  $DESIGN -f tb/files.f > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs
period=""
if [ -n "${BENCH_PERIOD_NS:-}" ]; then
  period="+period_ns=$BENCH_PERIOD_NS"
  echo "core_clk period $BENCH_PERIOD_NS ns"
fi
failures=0
total_start=$(date +%s.%N)
while read -r args; do
  case "$args" in
    ""|\#*) continue ;;
  esac
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  "$build/obj/julier_bb_tb" $args $period > "$build/$name.log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ]; then
    failures=$((failures + 1))
    [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  fi
  printf '%-36s %-24s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
done < "$runs"
total_end=$(date +%s.%N)
printf 'total %.2f s, %d runs failed\n' "$(echo "$total_end - $total_start" | bc)" "$failures"
[ "$failures" -eq 0 ]
