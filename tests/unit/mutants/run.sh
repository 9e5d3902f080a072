#!/usr/bin/env bash
# ============================================================================
# run.sh  Unit tests of mutant survivors and the released sequencers
# ============================================================================
# Usage: tests/unit/mutants/run.sh [19 90 101 smp_shown_gap_bit2 slot_released slot_1_1 slot_1_2]
#        tests/unit/mutants/run.sh slot_drain_shadow slot_deadline_early slot_estimate_kept
#
# Each test must pass on the RTL and fail on a copy with its mutant applied
# (mutate.py), with every failure that the mutant causes. slot_released is
# the slot sequencer as released in 1.0.1, which loses a question in the
# first cycle of a receive slot. slot_1_1 is the sequencer of release 1.1,
# whose transmit deadline leaves out the receive drain time and which takes
# a symbol cut by a sample domain reset into the next slot. slot_1_2 is the
# sequencer of release 1.2's ECO, which takes the first question counted in
# a receive slot as its pilot, equalizes data symbols with another slot's
# estimate, prepares a transmit slot that a disable leaves out, and counts
# skipped and discarded transmit symbols as underruns. The three runs
# outside the default list take the drain time from the shadow, put the
# deadline one cycle early, or keep the estimate of a slot number whose
# pilot is lost. smp_shown_gap_bit2 reads bit 2 of the gap as 0 where the
# shown phase decides whether a gap part is empty. Copies and builds stay
# in the build folder.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mutants/unit}
JOBS=${JOBS:-2}
MUTANTS=${*:-19 90 101 smp_shown_gap_bit2 slot_released slot_1_1 slot_1_2}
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
    smp_shown_gap_bit2)
         echo "rtl/julier_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/rst_sync.sv rtl/lib/peer_rst_sync.sv
               rtl/lib/req_ack_sink.sv rtl/slot_seq_smp.sv tb/models/INVx1_ASAP7_75t_R.v
               tb/models/AO22x2_ASAP7_75t_R.v tests/unit/mutants/shown_tb.sv" ;;
    slot_*)
         echo "rtl/julier_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/rst_sync.sv rtl/lib/peer_rst_sync.sv
               rtl/lib/clk_mux.sv rtl/lib/clk_gate.sv rtl/lib/req_ack_source.sv rtl/lib/req_ack_sink.sv
               rtl/async_fifo.sv rtl/occ.sv rtl/ring_node.sv rtl/reg_file.sv rtl/slot_seq.sv
               rtl/slot_seq_smp.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v
               tb/models/AO22x2_ASAP7_75t_R.v tests/unit/ctrl/slot_tb.sv" ;;
  esac
}

top() {
  case $1 in
    19)  echo status_tb ;;
    90)  echo tb_fft ;;
    101) echo demap_tb ;;
    smp_shown_gap_bit2) echo shown_tb ;;
    slot_*) echo slot_tb ;;
  esac
}

# The lines that the mutant's failures must print, one pattern a line
failure() {
  case $1 in
    19)  echo "never reached the sample domain" ;;
    90)  echo "FAIL [0-9]+: receive symbol [67]" ;;
    101) echo "last 1, expected .* last 0" ;;
    smp_shown_gap_bit2) echo "shown gap part [0-9] held behind the timeline's part [0-9] with G 4" ;;
    slot_released) echo "first question answered as the pilot 0, expected 1" ;;
    slot_1_1)
      echo "M 480 64-QAM with M 32 QPSK next, G 2, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0"
      echo "M 160 QPSK with M 96 16-QAM next, G 3, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0"
      echo "question during the reset answered go 1, drop 0"
      echo "stale question in the first cycle of a receive slot answered go 1" ;;
    slot_1_2)
      echo "transmit underruns with skipped symbols 6, expected 2"
      echo "transmit underruns with a discarded result 10, expected 2"
      echo "pilot lost: first data symbol answered go 1, drop 0, pilot 1, expected a drop as data"
      echo "data question of another slot: data question of the slot before answered go 1, drop 0"
      echo "pilot lost four slots after the estimate's: data symbol of the fifth slot answered go 1"
      echo "disable copied at a receive slot end: symbol assembler starts after the receive slot [1-9]"
      echo "zero symbols with a slow IFFT: TX_UNDERRUNS added 4, expected 2" ;;
    slot_drain_shadow)
      echo "M 480 64-QAM with M 32 QPSK next, G 2, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0"
      echo "M 160 QPSK with M 96 16-QAM next, G 3, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0" ;;
    slot_deadline_early)
      echo "IDFT decision one cycle before the deadline: IDFT starts after the slot end 0, expected 1" ;;
    slot_estimate_kept)
      echo "pilot lost four slots after the estimate's: data symbol of the fifth slot answered go 1, drop 0, pilot 0" ;;
  esac
}

# The line of a passing run, and the options of the control unit tests
# (random start state, seed 1)
passed() {
  case $1 in
    slot_*) echo "^1 passed, 0 failed" ;;
    *)      echo "PASS" ;;
  esac
}

build_options() {
  case $1 in
    slot_*) echo "--x-assign unique --x-initial unique" ;;
  esac
}

run_options() {
  case $1 in
    slot_*) echo "+verilator+rand+reset+2 +verilator+seed+1" ;;
  esac
}

copy_name() {
  case $1 in
    slot_released) echo "the released slot sequencer" ;;
    slot_1_1)      echo "the slot sequencer of release 1.1" ;;
    slot_1_2)      echo "the slot sequencer of release 1.2's ECO" ;;
    slot_*)        echo "the changed slot sequencer" ;;
    *)             echo "the mutant" ;;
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
  if ! "${VERILATOR[@]}" $(build_options "$mutant") --top-module "$(top "$mutant")" -I"$work/vectors" \
       --Mdir "$work/obj" -o test "${files[@]}" > "$work/build.log" 2>&1; then
    return 2
  fi
  (cd "$work/vectors" && "$work/obj/test" +vectors="$work/vectors" $(run_options "$mutant")) > "$work/run.log" 2>&1
  if [ $? -eq 0 ] && grep -q -E "$(passed "$mutant")" "$work/run.log" && ! grep -q -E "FAIL|%Error" "$work/run.log"; then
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

  messages=()
  missing=0
  while IFS= read -r pattern; do
    message=$(grep -m1 -E "$pattern" "$BUILD/$mutant/mutant/run.log" 2>/dev/null)
    if [ -n "$message" ]; then
      messages+=("$message")
    else
      missing=$((missing + 1))
    fi
  done < <(failure "$mutant")
  if [ $on_real -eq 0 ] && [ $on_mutant -eq 1 ] && [ $missing -eq 0 ] && [ ${#messages[@]} -gt 0 ]; then
    echo "PASS $mutant $(top "$mutant"): passes on the RTL, fails on $(copy_name "$mutant"):"
    printf '     %s\n' "${messages[@]}"
  else
    echo "FAIL $mutant $(top "$mutant"): RTL $on_real, copy $on_mutant (0 pass, 1 fail, 2 no build)," \
         "$missing failure lines not found, see $BUILD/$mutant"
    status=1
  fi
done
exit $status
