#!/usr/bin/env bash
# =============================================================================
# run.sh  Sample-domain unit tests in Verilator
# =============================================================================
# Usage: run.sh [--negative] [TAPS ...]   (default 32, the design value)
# --negative runs wrong expectations and faulty designs, each of which must
# fail: every case with one corrupted expected value, a result delayed past
# the update budget, a peak hold that keeps the wrong value, a window offset
# that is not kept between slots, and a start flag sent off the timeline.
set -euo pipefail

NEGATIVE=0
if [ "${1:-}" = "--negative" ]; then
  NEGATIVE=1
  shift
fi

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/smp}
JOBS=${JOBS:-2}
TAPS_LIST=${*:-32}
CASES="fixed moving extreme nopeak gaps carry saturate core_reset fullscale transmit transmit_reset"

SOURCES=(
  "$ROOT/rtl/julier_pkg.sv"
  "$ROOT/rtl/cnv_if.sv"
  "$ROOT/rtl/correlator.sv"
  "$ROOT/rtl/window_ctrl.sv"
  "$ROOT/tests/unit/smp/tb_smp.sv"
)

VERILATOR=(verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" --top-module tb_smp)

# Runs one case; prints PASS or FAIL with the log's first complaint
run_case() {
  local binary=$1 directory=$2 log=$3
  if "$binary" +case="$directory" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "PASS"
  else
    echo "FAIL $(grep -m1 -E 'MISMATCH|Assertion failed|%Error|%Fatal' "$log" || echo "no message")"
  fi
}

# -----------------------------------------------------------------------------
# Negative checks
# -----------------------------------------------------------------------------
if [ "$NEGATIVE" = 1 ]; then
  status=0
  taps=$(echo $TAPS_LIST | awk '{print $1}')
  bad_dir=$BUILD/negative/t$taps
  mkdir -p "$bad_dir"
  python3 "$ROOT/tests/unit/smp/gen_vectors.py" --taps "$taps" --out "$bad_dir/cases" --corrupt > /dev/null
  python3 "$ROOT/tests/unit/smp/gen_vectors.py" --taps "$taps" --out "$bad_dir/good" > /dev/null

  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$bad_dir/obj" -o tb_smp "${SOURCES[@]}" > "$bad_dir/obj.log" 2>&1
  for name in $CASES; do
    result=$(run_case "$bad_dir/obj/tb_smp" "$bad_dir/cases/$name" "$bad_dir/$name.log")
    case $result in
      FAIL*MISMATCH*) echo "expected failure t$taps $name: ${result#FAIL }" ;;
      *) echo "NOT CAUGHT t$taps $name: $result"; status=1 ;;
    esac
  done

  # Result eight cycles late, past the update budget: its assertion must fire
  "${VERILATOR[@]}" -GTAPS="$taps" -GRESULT_DELAY=8 --Mdir "$bad_dir/obj_late" -o tb_smp "${SOURCES[@]}" > "$bad_dir/obj_late.log" 2>&1
  result=$(run_case "$bad_dir/obj_late/tb_smp" "$bad_dir/good/moving" "$bad_dir/late.log")
  case $result in
    *"window update exceeded"*) echo "expected failure late result: ${result#FAIL }" ;;
    *) echo "NOT CAUGHT late result: $result"; status=1 ;;
  esac

  # Peak hold takes the larger component instead of the magnitude
  sed 's/      held_peak   <= magnitude;/      held_peak   <= larger;/' "$ROOT/rtl/correlator.sv" > "$bad_dir/correlator.sv"
  if cmp -s "$ROOT/rtl/correlator.sv" "$bad_dir/correlator.sv"; then
    echo "NOT CAUGHT peak hold: the fault could not be placed"
    exit 1
  fi
  faulty=("${SOURCES[@]/$ROOT\/rtl\/correlator.sv/$bad_dir/correlator.sv}")
  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$bad_dir/obj_hold" -o tb_smp "${faulty[@]}" > "$bad_dir/obj_hold.log" 2>&1
  result=$(run_case "$bad_dir/obj_hold/tb_smp" "$bad_dir/good/moving" "$bad_dir/hold.log")
  case $result in
    *"compare-and-hold"*) echo "expected failure peak hold: ${result#FAIL }" ;;
    *) echo "NOT CAUGHT peak hold: $result"; status=1 ;;
  esac

  # Offset not kept between slots
  sed 's/assign slot_offset   = (cfg_m == m_seen) ? offset : .0;/assign slot_offset   = '"'"'0;/' \
    "$ROOT/rtl/window_ctrl.sv" > "$bad_dir/window_ctrl.sv"
  if cmp -s "$ROOT/rtl/window_ctrl.sv" "$bad_dir/window_ctrl.sv"; then
    echo "NOT CAUGHT kept offset: the fault could not be placed"
    exit 1
  fi
  faulty=("${SOURCES[@]/$ROOT\/rtl\/window_ctrl.sv/$bad_dir/window_ctrl.sv}")
  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$bad_dir/obj_offset" -o tb_smp "${faulty[@]}" > "$bad_dir/obj_offset.log" 2>&1
  result=$(run_case "$bad_dir/obj_offset/tb_smp" "$bad_dir/good/carry" "$bad_dir/offset.log")
  case $result in
    FAIL*MISMATCH*) echo "expected failure kept offset: ${result#FAIL }" ;;
    *) echo "NOT CAUGHT kept offset: $result"; status=1 ;;
  esac

  # Start flag sent in any cycle of the slot
  sed 's/&& (symbol_first ? head_start : (symbol_started \&\& !head_start));/\&\& (symbol_first ? head_start : (symbol_started || head_start));/' \
    "$ROOT/rtl/cnv_if.sv" > "$bad_dir/cnv_if.sv"
  if cmp -s "$ROOT/rtl/cnv_if.sv" "$bad_dir/cnv_if.sv"; then
    echo "NOT CAUGHT transmit flag: the fault could not be placed"
    exit 1
  fi
  faulty=("${SOURCES[@]/$ROOT\/rtl\/cnv_if.sv/$bad_dir/cnv_if.sv}")
  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$bad_dir/obj_flag" -o tb_smp "${faulty[@]}" > "$bad_dir/obj_flag.log" 2>&1
  result=$(run_case "$bad_dir/obj_flag/tb_smp" "$bad_dir/good/transmit" "$bad_dir/flag.log")
  case $result in
    FAIL*MISMATCH*) echo "expected failure transmit flag: ${result#FAIL }" ;;
    *) echo "NOT CAUGHT transmit flag: $result"; status=1 ;;
  esac

  # Transmit slot resumed after a FIFO reset
  sed 's/assign tx_live      = slot_tx_enable \&\& fifo_rst_n \&\& !tx_quiet;/assign tx_live      = slot_tx_enable \&\& fifo_rst_n;/' \
    "$ROOT/rtl/cnv_if.sv" > "$bad_dir/cnv_if_quiet.sv"
  if cmp -s "$ROOT/rtl/cnv_if.sv" "$bad_dir/cnv_if_quiet.sv"; then
    echo "NOT CAUGHT silenced slot: the fault could not be placed"
    exit 1
  fi
  faulty=("${SOURCES[@]/$ROOT\/rtl\/cnv_if.sv/$bad_dir/cnv_if_quiet.sv}")
  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$bad_dir/obj_quiet" -o tb_smp "${faulty[@]}" > "$bad_dir/obj_quiet.log" 2>&1
  result=$(run_case "$bad_dir/obj_quiet/tb_smp" "$bad_dir/good/transmit_reset" "$bad_dir/quiet.log")
  case $result in
    FAIL*MISMATCH*) echo "expected failure silenced slot: ${result#FAIL }" ;;
    *) echo "NOT CAUGHT silenced slot: $result"; status=1 ;;
  esac
  exit $status
fi

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
status=0
for taps in $TAPS_LIST; do
  cases_dir=$BUILD/cases/t$taps
  object_dir=$BUILD/obj_t$taps
  python3 "$ROOT/tests/unit/smp/gen_vectors.py" --taps "$taps" --out "$cases_dir"

  "${VERILATOR[@]}" -GTAPS="$taps" --Mdir "$object_dir" -o tb_smp "${SOURCES[@]}" > "$object_dir.log" 2>&1 \
    || { echo "FAIL build t$taps (see $object_dir.log)"; exit 1; }

  for name in $CASES; do
    result=$(run_case "$object_dir/tb_smp" "$cases_dir/$name" "$cases_dir/$name.log")
    echo "$result t$taps $name"
    case $result in
      PASS) ;;
      *) status=1 ;;
    esac
  done

  # Result delayed to the full update budget: every flag must still land
  update=$((16#$(grep -v '^//' "$cases_dir/extreme/params.hex" | sed -n 9p)))
  late=$((16 - update))
  "${VERILATOR[@]}" -GTAPS="$taps" -GRESULT_DELAY=$late --Mdir "$object_dir.budget" -o tb_smp "${SOURCES[@]}" \
    > "$object_dir.budget.log" 2>&1 || { echo "FAIL build t$taps budget"; exit 1; }
  result=$(run_case "$object_dir.budget/tb_smp" "$cases_dir/extreme" "$cases_dir/extreme_budget.log")
  echo "$result t$taps extreme with the update at 16 cycles"
  case $result in
    PASS) ;;
    *) status=1 ;;
  esac
done
exit $status
