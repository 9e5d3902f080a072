#!/bin/sh
# =============================================================================
# bench_poppy.sh  Runs the top-level testbench in the poppy simulator
# =============================================================================
# Four-state runs of every line of tb/runs.txt. The reset runs start the
# design from a random two-state image (poppy --two-state=random:SEED), the
# others from X, so that no control output may stay unknown after reset.
# DESIGN may name other design sources, and BENCH_PERIOD_NS the core_clk
# period in ns (the bench's default, the 1.125 GHz grade, if unset).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/tb/poppy}
mkdir -p "$build"

if [ -z "${DESIGN:-}" ]; then
  if [ ! -f rtl/julier_bb.sv ]; then
    echo "rtl/julier_bb.sv does not exist yet" >&2
    exit 1
  fi
  DESIGN="rtl/julier_pkg.sv $(ls rtl/lib/*.sv rtl/*.sv | grep -v julier_pkg.sv | tr '\n' ' ') $(ls tb/models/*.v | tr '\n' ' ')"
fi
for file in $DESIGN; do
  echo "$file"
done > "$build/files.f"
cat tb/files.f >> "$build/files.f"

period=""
if [ -n "${BENCH_PERIOD_NS:-}" ]; then
  period="+period_ns=$BENCH_PERIOD_NS"
  echo "core_clk period $BENCH_PERIOD_NS ns"
fi
failures=0
while read -r args; do
  case "$args" in
    ""|\#*) continue ;;
  esac
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start_state=""
  case "$args" in
    *test=reset_*) start_state="--two-state=random:$seed --two-state-module dut" ;;
  esac
  begin=$(date +%s.%N)
  poppy sim --threads 2 --build-threads 2 -f "$build/files.f" --top julier_bb_tb --seed "$seed" $start_state $args $period \
    > "$build/$name.log" 2>&1
  code=$?
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || [ "$code" -ne 0 ]; then
    failures=$((failures + 1))
    [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
    [ "$code" -eq 0 ] || verdict="$verdict, exit $code"
  fi
  printf '%-36s %-24s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $begin" | bc)"
done < tb/runs.txt
printf '%d runs failed\n' "$failures"
[ "$failures" -eq 0 ]
