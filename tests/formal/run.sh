#!/usr/bin/env bash
# ============================================================================
# run.sh  Proofs on the surviving mutants and their context
# ============================================================================
# Usage: tests/formal/run.sh [NAME ...]
#
# Each run is a proof that must hold, or a changed design on which the same
# flow must find a counterexample. A proof passes only when the property
# checker reports it proved; a time-out or any other end fails the run.
# fft_withheld is left out by default: its counterexample lies beyond the
# end of pass four, about 1,350 cycles deep, and 900 s reached 310 frames.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/formal}
PDR_SECONDS=${PDR_SECONDS:-600}
RUNS=${*:-fft_answered fft_idle fft_pilot_paired slot_answer slot_every_question}
mkdir -p "$BUILD"

FFT_RTL="$ROOT/rtl/lib/sram_256x128.sv $(ls "$ROOT"/rtl/fft_*.sv | tr '\n' ' ')"
SLOT_RTL="$ROOT/rtl/julier_pkg.sv $ROOT/rtl/lib/sync_2ff.sv $ROOT/rtl/lib/rst_sync.sv
  $ROOT/rtl/lib/peer_rst_sync.sv $ROOT/rtl/lib/req_ack_source.sv $ROOT/rtl/lib/req_ack_sink.sv
  $ROOT/rtl/slot_seq.sv $ROOT/tb/models/INVx1_ASAP7_75t_R.v $ROOT/tb/models/AO22x2_ASAP7_75t_R.v"
KEEP_ANSWERED=u_view.g_engine.u_engine.answered
KEEP_PILOT=u_view.g_engine.u_engine.u_pair.fd_pilot

# ----------------------------------------------------------------------------
# Property check of an AIGER file: proved, counterexample or neither
# ----------------------------------------------------------------------------
check_aiger() {
  local work=$1
  yosys-abc -c "read_aiger $work/design.aig; strash; pdr -T $PDR_SECONDS; print_status" \
    > "$work/pdr.log" 2>&1
  if grep -q "^Property proved" "$work/pdr.log"; then
    echo proved
  elif grep -q "was asserted in frame" "$work/pdr.log"; then
    echo "counterexample $(grep -o 'asserted in frame [0-9]*' "$work/pdr.log" | head -1)"
  else
    echo undecided
  fi
}

# ----------------------------------------------------------------------------
# FFT engine miter: the real RTL against a mutant, both closed by the answer
# of the slot sequencer, the FFT memory macros cut at their pins
# ----------------------------------------------------------------------------
fft_miter() {
  local work=$1 mutant=$2 withheld=$3
  shift 3
  local keep=()
  for register in "$@"; do
    keep+=(--keep "$register")
  done
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$ROOT/tests/unit/mutants/mutate.py" "$mutant" "$work/rtl" --suffix _mutant > /dev/null || return 1

  # Both copies, the macros' read data as shared inputs and their pins as outputs
  cat > "$work/miter.ys" <<EOF
read_verilog -lib $ROOT/tests/formal/macro_boxes.v
read_slang --ignore-assertions -G WITHHELD=$withheld --top fft_answer_real --top fft_answer_mutant $FFT_RTL $work/rtl/fft_engine.sv $ROOT/tests/formal/fft_answer.sv
setattr -mod -unset top
proc
flatten
opt_clean
expose -input w:*.u_sram.macro_rdata
expose w:*.u_sram.ce w:*.u_sram.we w:*.u_sram.addr w:*.u_sram.wdata
delete t:fakeram_256x128
opt_clean
miter -equiv -flatten -make_assert fft_answer_real fft_answer_mutant miter
hierarchy -top miter
memory_map
opt -fast
setundef -undriven -zero
dffunmap
techmap -map +/techmap.v t:\$dff
opt_clean
write_json $work/miter.json
EOF
  yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || return 1
  python3 "$ROOT/tests/formal/merge_registers.py" "$work/miter.json" "$work/merged.json" "${keep[@]}" \
    > "$work/merge.log" || return 1

  cat > "$work/aiger.ys" <<EOF
read_json $work/merged.json
hierarchy -top miter
opt -full
opt_clean -purge
techmap
opt -fast
setundef -init -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit $work/design.aig
EOF
  yosys -q -l "$work/aiger.log" "$work/aiger.ys" > /dev/null 2>&1 || return 1
}

# ----------------------------------------------------------------------------
# Slot sequencer: its answer to each question
# ----------------------------------------------------------------------------
slot_check() {
  local work=$1 whole=$2
  rm -rf "$work"
  mkdir -p "$work"
  cat > "$work/check.ys" <<EOF
read_slang --ignore-assertions --top slot_seq $(echo $SLOT_RTL)
proc
expose w:receive_begin
read_slang -G WHOLE=$whole --top slot_answer_check $ROOT/tests/formal/slot_answer.sv
hierarchy -top slot_answer_check
proc
flatten
async2sync
setundef -undriven -anyseq
setundef -zero
opt -fast
techmap
opt -fast
setundef -init -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit $work/design.aig
EOF
  yosys -q -l "$work/check.log" "$work/check.ys" > /dev/null 2>&1 || return 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
for name in $RUNS; do
  work=$BUILD/$name
  start=$(date +%s)
  case $name in
    fft_answered)
      expect=proved
      fft_miter "$work" 90 0 "$KEEP_ANSWERED" "$KEEP_PILOT" ;;
    fft_idle)
      expect=counterexample
      fft_miter "$work" fft_idle 0 "$KEEP_ANSWERED" "$KEEP_PILOT" ;;
    fft_pilot_paired)
      expect=counterexample
      fft_miter "$work" 90 0 "$KEEP_ANSWERED" ;;
    fft_withheld)
      expect=counterexample
      fft_miter "$work" 90 1 "$KEEP_ANSWERED" "$KEEP_PILOT" ;;
    slot_answer)
      expect=proved
      slot_check "$work" 0 ;;
    slot_every_question)
      expect=proved
      slot_check "$work" 1 ;;
    *)
      echo "unknown run $name"
      status=1
      continue ;;
  esac
  built=$?
  if [ $built -ne 0 ]; then
    result="no model (see $work)"
  else
    result=$(check_aiger "$work")
  fi
  seconds=$(( $(date +%s) - start ))
  case $result in
    "$expect"*) verdict=PASS ;;
    *)          verdict=FAIL; status=1 ;;
  esac
  printf '%-4s %-20s expected %-15s got %s (%d s)\n' "$verdict" "$name" "$expect" "$result" "$seconds"
  if [ -f "$work/merge.log" ]; then
    sed 's/^/     /' "$work/merge.log" | head -3
  fi
done
exit $status
