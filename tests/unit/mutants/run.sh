#!/usr/bin/env bash
# ============================================================================
# run.sh  Unit tests of the surviving mutants, on the RTL and each mutant
# ============================================================================
# Usage: tests/unit/mutants/run.sh [19 90 101]
#
# Each test must pass on the RTL and fail on a copy with its mutant applied
# (mutate.py), with the failure that the mutant causes. Copies and builds
# stay in the build folder.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mutants/unit}
JOBS=${JOBS:-2}
MUTANTS=${*:-19 90 101}
VERILATOR=(verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$JOBS")
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Sources of each test
# ----------------------------------------------------------------------------
sources() {
  case $1 in
    19)  echo "rtl/julier_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/rst_sync.sv rtl/lib/peer_rst_sync.sv
               rtl/lib/req_ack_source.sv rtl/lib/req_ack_sink.sv rtl/async_fifo.sv rtl/reg_file.sv
               rtl/slot_seq_smp.sv tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x2_ASAP7_75t_R.v
               tests/unit/mutants/status_tb.sv" ;;
    90)  echo "tb/models/fakeram_256x128.v rtl/lib/sram_256x128.sv $(cd "$ROOT" && ls rtl/fft_*.sv | tr '\n' ' ')
               tests/unit/fft/tb_fft.sv" ;;
    101) echo "rtl/demapper.sv rtl/demap_square.sv tests/unit/core_dp/demap_tb.sv" ;;
  esac
}

top() {
  case $1 in
    19)  echo status_tb ;;
    90)  echo tb_fft ;;
    101) echo demap_tb ;;
  esac
}

# The line that the mutant's failure must print
failure() {
  case $1 in
    19)  echo "never reached the sample domain" ;;
    90)  echo "FAIL [0-9]+: receive symbol [67]" ;;
    101) echo "last 1, expected .* last 0" ;;
  esac
}

# Vectors, and the command that runs the test in its folder
vectors() {
  local mutant=$1 folder=$2
  case $mutant in
    90)  (cd "$ROOT/tests/unit/fft" && python3 make_vectors.py "$folder") > /dev/null ;;
    101) python3 "$ROOT/tests/unit/core_dp/gen_vectors.py" demap "$folder" > /dev/null ;;
    *)   true ;;
  esac
}

# ----------------------------------------------------------------------------
# Build and run once on the given sources
# ----------------------------------------------------------------------------
run_test() {
  local mutant=$1 work=$2
  shift 2
  local files=("$@")
  mkdir -p "$work/vectors"
  vectors "$mutant" "$work/vectors" || return 2
  if ! "${VERILATOR[@]}" --top-module "$(top "$mutant")" -I"$work/vectors" --Mdir "$work/obj" \
       -o test "${files[@]}" > "$work/build.log" 2>&1; then
    return 2
  fi
  (cd "$work/vectors" && "$work/obj/test" +vectors="$work/vectors") > "$work/run.log" 2>&1
  if [ $? -eq 0 ] && grep -q "PASS" "$work/run.log" && ! grep -q -E "FAIL|%Error" "$work/run.log"; then
    return 0
  fi
  return 1
}

status=0
for mutant in $MUTANTS; do
  real=()
  for file in $(sources "$mutant"); do
    real+=("$ROOT/$file")
  done

  # Mutated copies in place of the files they replace
  copies=$BUILD/$mutant/rtl
  rm -rf "$BUILD/$mutant"
  mkdir -p "$copies"
  if ! python3 "$ROOT/tests/unit/mutants/mutate.py" "$mutant" "$copies" > "$BUILD/$mutant/mutate.log"; then
    echo "FAIL $mutant: the mutant could not be applied"
    status=1
    continue
  fi
  mutated=("${real[@]}")
  while read -r action first second; do
    if [ "$action" = replace ]; then
      mutated=("${mutated[@]/#$ROOT\/$first/$second}")
    else
      mutated=("$first" "${mutated[@]}")
    fi
  done < "$BUILD/$mutant/mutate.log"

  run_test "$mutant" "$BUILD/$mutant/real" "${real[@]}"
  on_real=$?
  run_test "$mutant" "$BUILD/$mutant/mutant" "${mutated[@]}"
  on_mutant=$?

  message=$(grep -m1 -E "$(failure "$mutant")" "$BUILD/$mutant/mutant/run.log" 2>/dev/null)
  if [ $on_real -eq 0 ] && [ $on_mutant -eq 1 ] && [ -n "$message" ]; then
    echo "PASS $mutant $(top "$mutant"): passes on the RTL, fails on the mutant:"
    echo "     $message"
  else
    echo "FAIL $mutant $(top "$mutant"): RTL $on_real, mutant $on_mutant (0 pass, 1 fail, 2 no build), see $BUILD/$mutant"
    status=1
  fi
done
exit $status
