#!/usr/bin/env bash
# ============================================================================
# run.sh  Proofs on the surviving mutants and their context
# ============================================================================
# Usage: tests/formal/run.sh [NAME ...]
#
# Each run is a proof that must hold, or a changed design on which the same
# flow must find a counterexample. A proof passes only when the property
# checker reports it proved; a time-out or any other end fails the run.
# pdr proves every rule but slot_deadline, which pdr leaves undecided (206
# frames in 600 s) and k-induction proves, because it holds over any few
# cycles of the gap count and the deadline's registers.
# fft_withheld is left out by default: its counterexample lies beyond the
# end of pass four, about 1,350 cycles deep, and 900 s reached 310 frames.
# fft_started, and fft_started_flag that it must fail on, are left out too:
# pdr leaves fft_started undecided (428 frames in 1,200 s), so the slot
# rules take the order of starts and questions as given.
# The runs ending in _released check the slot sequencer as released in
# 1.0.1, a copy that mutate.py makes from the RTL, which loses a question
# in the first cycle of a receive slot. The runs ending in _1_1 check the
# sequencer of release 1.1, whose deadline leaves out the receive drain
# time and which answers the questions of a cut slot as the next slot's.
# The runs ending in _1_2 check the sequencer of release 1.2's ECO, which
# takes the first question counted in a receive slot as its pilot and lets
# a data question go on with any estimate held.
# The other failing runs check copies with one change named by mutate.py.
# fft_symbol_m and cnv_quiet are miters of a unit against a mutant copy.
# fft_symbol_m gets three times the pdr time, because with the free
# transmit cancel of the FFT engine pdr needs about 1,030 s to prove it.
# fft_symbol_m takes M from the four supported values, and cnv_quiet holds
# test_mode low and models the sample domain alone, without metastability.
# shown_gap, and shown_gap_changing that it must fail on, are left out:
# pdr leaves shown_gap undecided (1,376 frames in 600 s), because its
# invariant relates the shown phase to the timeline's 18-bit cycle count.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/formal}
PDR_SECONDS=${PDR_SECONDS:-600}
INDUCTION_FRAMES=${INDUCTION_FRAMES:-8}
BMC_FRAMES=${BMC_FRAMES:-40}
RUNS=${*:-fft_answered fft_idle fft_pilot_paired slot_answer slot_every_question slot_answer_released slot_every_question_released
  slot_stale_drop slot_first_pilot slot_estimate slot_unasked slot_deadline
  slot_stale_drop_1_1 slot_first_pilot_1_1 slot_deadline_1_1 slot_first_pilot_1_2 slot_estimate_1_2
  slot_estimate_kept slot_deadline_drain_shadow slot_deadline_early
  slot_unasked_stale_late slot_stale_drop_stale_late
  fft_symbol_m fft_symbol_m_bit4 cnv_quiet cnv_quiet_live_late}
mkdir -p "$BUILD"

FFT_RTL="$ROOT/rtl/lib/sram_256x128.sv $(ls "$ROOT"/rtl/fft_*.sv | tr '\n' ' ')"
SLOT_RTL="$ROOT/rtl/julier_pkg.sv $ROOT/rtl/lib/sync_2ff.sv $ROOT/rtl/lib/rst_sync.sv
  $ROOT/rtl/lib/peer_rst_sync.sv $ROOT/rtl/lib/req_ack_source.sv $ROOT/rtl/lib/req_ack_sink.sv
  $ROOT/tb/models/INVx1_ASAP7_75t_R.v $ROOT/tb/models/AO22x2_ASAP7_75t_R.v"
KEEP_ANSWERED=u_view.g_engine.u_engine.answered
KEEP_PILOT=u_view.g_engine.u_engine.u_pair.fd_pilot
# Registers loaded from symbol_m in every cycle stay unpaired, because
# before the first start symbol_m holds its power-up value (0 here) in the
# RTL and 32 in the mutant
KEEP_SYMBOL_M="u_view.g_engine.u_engine.symbol_m u_view.g_engine.u_engine.quarter_used_q
  u_view.g_engine.u_engine.first_quarter u_view.g_engine.u_engine.second_quarter
  u_view.g_engine.u_engine.quarter_count u_view.g_engine.u_engine.first_word
  u_view.g_engine.u_engine.second_word u_view.g_engine.u_engine.u_pair.schedule
  u_view.g_engine.u_engine.u_pair.half_m"

# ----------------------------------------------------------------------------
# Property check of an AIGER file: proved, counterexample or neither
# ----------------------------------------------------------------------------
check_aiger() {
  local work=$1
  yosys-abc -c "read_aiger $work/design.aig; strash; pdr -T $pdr_seconds; print_status" \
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
# Bounded search for a counterexample in the first BMC_FRAMES frames, for a
# failing run whose counterexample PDR is slow to reach
# ----------------------------------------------------------------------------
check_bmc() {
  local work=$1
  yosys-abc -c "read_aiger $work/design.aig; strash; bmc3 -F $BMC_FRAMES; print_status" \
    > "$work/bmc.log" 2>&1
  if grep -q "was asserted in frame" "$work/bmc.log"; then
    echo "counterexample $(grep -o 'asserted in frame [0-9]*' "$work/bmc.log" | head -1)"
  else
    echo undecided
  fi
}

# ----------------------------------------------------------------------------
# Proof by k-induction: no counterexample in the first INDUCTION_FRAMES
# frames, and the property holds in any run of that many frames that holds
# it in all but the last
# ----------------------------------------------------------------------------
check_induction() {
  local work=$1
  yosys-abc -c "read_aiger $work/design.aig; strash; orpos; bmc3 -F $INDUCTION_FRAMES; print_status" \
    > "$work/bmc.log" 2>&1
  yosys-abc -c "read_aiger $work/design.aig; strash; orpos; ind -F $INDUCTION_FRAMES -v; print_status" \
    > "$work/ind.log" 2>&1
  if grep -q "was asserted in frame" "$work/bmc.log"; then
    echo "counterexample $(grep -o 'asserted in frame [0-9]*' "$work/bmc.log" | head -1)"
  elif grep -q "^No output asserted in $INDUCTION_FRAMES frames" "$work/bmc.log" \
       && grep -q "^Networks are equivalent" "$work/ind.log"; then
    echo "proved by $(grep -o 'Completed [0-9]* iterations' "$work/ind.log" | grep -o '[0-9]*')-step induction"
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
# FFT engine miter with M restricted to the supported values, every other
# input free, the FFT memory macros cut at their pins
# ----------------------------------------------------------------------------
fft_legal_miter() {
  local work=$1 mutant=$2
  shift 2
  local keep=()
  for register in "$@"; do
    keep+=(--keep "$register")
  done
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$ROOT/tests/unit/mutants/mutate.py" "$mutant" "$work/rtl" --suffix _mutant > /dev/null || return 1

  cat > "$work/miter.ys" <<EOF
read_verilog -lib $ROOT/tests/formal/macro_boxes.v
read_slang --ignore-assertions --top fft_legal_real --top fft_legal_mutant $FFT_RTL $work/rtl/fft_engine.sv $ROOT/tests/formal/fft_legal_m.sv
setattr -mod -unset top
proc
flatten
opt_clean
expose -input w:*.u_sram.macro_rdata
expose w:*.u_sram.ce w:*.u_sram.we w:*.u_sram.addr w:*.u_sram.wdata
delete t:fakeram_256x128
opt_clean
miter -equiv -flatten -make_assert fft_legal_real fft_legal_mutant miter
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
  local work=$1 whole=$2 released=$3
  local slot_file=$ROOT/rtl/slot_seq.sv
  rm -rf "$work"
  mkdir -p "$work"
  if [ "$released" -eq 1 ]; then
    python3 "$ROOT/tests/unit/mutants/mutate.py" slot_released "$work/rtl" > /dev/null || return 1
    slot_file=$work/rtl/slot_seq.sv
  fi
  cat > "$work/check.ys" <<EOF
read_slang --ignore-assertions --top slot_seq $(echo $SLOT_RTL) $slot_file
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
# Slot sequencer: a rule of slot_rules.sv on the RTL or a changed copy
# ----------------------------------------------------------------------------
slot_rules() {
  local work=$1 top=$2 copy=$3
  shift 3
  local slot_file=$ROOT/rtl/slot_seq.sv
  local nets=""
  for net in "$@"; do
    nets="$nets w:$net"
  done
  rm -rf "$work"
  mkdir -p "$work"
  if [ -n "$copy" ]; then
    python3 "$ROOT/tests/unit/mutants/mutate.py" "$copy" "$work/rtl" > /dev/null || return 1
    slot_file=$work/rtl/slot_seq.sv
  fi
  cat > "$work/check.ys" <<EOF
read_slang --ignore-assertions --top slot_seq $(echo $SLOT_RTL) $slot_file
proc
expose $nets
read_slang --top $top $ROOT/rtl/julier_pkg.sv $ROOT/tests/formal/slot_rules.sv
hierarchy -top $top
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
# FFT engine: its receive starts and questions, all inputs free
# ----------------------------------------------------------------------------
fft_started() {
  local work=$1 copy=$2
  local engine_file=$ROOT/rtl/fft_engine.sv
  rm -rf "$work"
  mkdir -p "$work"
  if [ -n "$copy" ]; then
    python3 "$ROOT/tests/unit/mutants/mutate.py" "$copy" "$work/rtl" > /dev/null || return 1
    engine_file=$work/rtl/fft_engine.sv
  fi
  cat > "$work/check.ys" <<EOF
read_verilog -lib $ROOT/tests/formal/macro_boxes.v
read_slang --ignore-assertions --top fft_engine $(echo $FFT_RTL | sed "s|$ROOT/rtl/fft_engine.sv|$engine_file|")
proc
expose fft_engine/w:role fft_engine/w:state fft_engine/w:receive
read_slang --top fft_started_check $ROOT/tests/formal/fft_started.sv
hierarchy -top fft_started_check
proc
flatten
expose -input w:*.u_sram.macro_rdata
delete t:fakeram_256x128
opt_clean
memory_map
opt -fast
async2sync
setundef -undriven -anyseq
setundef -zero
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
# Converter interface against a changed copy in the sample domain
# ----------------------------------------------------------------------------
cnv_quiet() {
  local work=$1 copy=$2
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$ROOT/tests/unit/mutants/mutate.py" "$copy" "$work/rtl" --suffix _mutant > /dev/null || return 1
  cat > "$work/check.ys" <<EOF
read_slang --ignore-assertions --top slot_seq_smp --top cnv_if --top cnv_if_mutant --top rst_sync --top peer_rst_sync $(echo $SLOT_RTL) $ROOT/rtl/slot_seq_smp.sv $ROOT/rtl/cnv_if.sv $work/rtl/cnv_if.sv
setattr -mod -unset top
read_slang --top cnv_quiet_check $ROOT/tests/formal/cnv_quiet.sv
hierarchy -top cnv_quiet_check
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
# Sample-domain timeline against a changed copy, SLOT held or free
# ----------------------------------------------------------------------------
shown_gap() {
  local work=$1 copy=$2 held=$3
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$ROOT/tests/unit/mutants/mutate.py" "$copy" "$work/rtl" --suffix _mutant > /dev/null || return 1
  cat > "$work/check.ys" <<EOF
read_slang --ignore-assertions --top slot_seq_smp --top slot_seq_smp_mutant $(echo $SLOT_RTL) $ROOT/rtl/slot_seq_smp.sv $work/rtl/slot_seq_smp.sv
setattr -mod -unset top
read_slang -G HELD=$held --top shown_gap_check $ROOT/tests/formal/shown_gap.sv
hierarchy -top shown_gap_check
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

STALE_NETS="receive_begin smp_in_reset rx_count"
PILOT_NETS="smp_in_reset"
ESTIMATE_NETS="smp_in_reset"
UNASKED_NETS="smp_in_reset rx_unasked rx_stale"
DEADLINE_NETS="receive_end rx_idft_start rx_equalized llr_active result_valid tx_armed gap_settled gap_count"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
for name in $RUNS; do
  work=$BUILD/$name
  start=$(date +%s)
  engine=pdr
  pdr_seconds=$PDR_SECONDS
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
    # Survivor 10: bit 5 of symbol_m at 1 changes nothing while M is one
    # of the supported values, and bit 4 at 1 must be found
    fft_symbol_m)
      expect=proved
      pdr_seconds=$((3 * PDR_SECONDS))
      fft_legal_miter "$work" fft_symbol_m_bit5 $KEEP_SYMBOL_M ;;
    fft_symbol_m_bit4)
      expect=counterexample
      engine=bmc
      fft_legal_miter "$work" fft_symbol_m_bit4 $KEEP_SYMBOL_M ;;
    # Survivor 12: tx_quiet at 0 changes no output of the converter
    # interface, and a FIFO reset that silences the slot a cycle late must
    # be found
    cnv_quiet)
      expect=proved
      cnv_quiet "$work" cnv_quiet_low ;;
    cnv_quiet_live_late)
      expect=counterexample
      cnv_quiet "$work" cnv_live_late ;;
    # Survivor 19 with a SLOT that never changes, and with a free SLOT, in
    # which the unit test's change of G must be found
    shown_gap)
      expect=proved
      shown_gap "$work" smp_shown_gap_bit2 1 ;;
    shown_gap_changing)
      expect=counterexample
      engine=bmc
      shown_gap "$work" smp_shown_gap_bit2 0 ;;
    fft_withheld)
      expect=counterexample
      fft_miter "$work" 90 1 "$KEEP_ANSWERED" "$KEEP_PILOT" ;;
    # slot_answer excepts a question in a receive slot's first cycle and
    # holds that it goes unanswered, as the released sequencer did. With
    # slot_every_question proved, its counterexample can only be such a
    # question, reached and answered.
    slot_answer)
      expect=counterexample
      slot_check "$work" 0 0 ;;
    slot_every_question)
      expect=proved
      slot_check "$work" 1 0 ;;
    slot_answer_released)
      expect=proved
      slot_check "$work" 0 1 ;;
    slot_every_question_released)
      expect=counterexample
      slot_check "$work" 1 1 ;;
    # The order of receive starts and questions that the slot rules take
    # from the FFT engine
    fft_started)
      expect=proved
      fft_started "$work" "" ;;
    fft_started_flag)
      expect=counterexample
      fft_started "$work" fft_started_flag ;;
    # Rules of the cut slot and of the transmit deadline, each proved on
    # the RTL and seen to fail on a copy without the fix
    slot_stale_drop)
      expect=proved
      slot_rules "$work" slot_stale_check "" $STALE_NETS ;;
    slot_first_pilot)
      expect=proved
      slot_rules "$work" slot_pilot_check "" $PILOT_NETS ;;
    slot_estimate)
      expect=proved
      slot_rules "$work" slot_estimate_check "" $ESTIMATE_NETS ;;
    slot_unasked)
      expect=proved
      slot_rules "$work" slot_unasked_check "" $UNASKED_NETS ;;
    slot_deadline)
      expect=proved
      engine=induction
      slot_rules "$work" slot_deadline_check "" $DEADLINE_NETS ;;
    slot_stale_drop_1_1)
      expect=counterexample
      slot_rules "$work" slot_stale_check slot_1_1 $STALE_NETS ;;
    slot_first_pilot_1_1)
      expect=counterexample
      slot_rules "$work" slot_pilot_check slot_1_1 $PILOT_NETS ;;
    slot_deadline_1_1)
      expect=counterexample
      slot_rules "$work" slot_deadline_check slot_1_1 $DEADLINE_NETS ;;
    slot_first_pilot_1_2)
      expect=counterexample
      slot_rules "$work" slot_pilot_check slot_1_2 $PILOT_NETS ;;
    slot_estimate_1_2)
      expect=counterexample
      slot_rules "$work" slot_estimate_check slot_1_2 $ESTIMATE_NETS ;;
    slot_estimate_kept)
      expect=counterexample
      slot_rules "$work" slot_estimate_check slot_estimate_kept $ESTIMATE_NETS ;;
    slot_deadline_drain_shadow)
      expect=counterexample
      slot_rules "$work" slot_deadline_check slot_drain_shadow $DEADLINE_NETS ;;
    slot_deadline_early)
      expect=counterexample
      slot_rules "$work" slot_deadline_check slot_deadline_early $DEADLINE_NETS ;;
    slot_unasked_stale_late)
      expect=counterexample
      slot_rules "$work" slot_unasked_check slot_stale_late $UNASKED_NETS ;;
    slot_stale_drop_stale_late)
      expect=counterexample
      slot_rules "$work" slot_stale_check slot_stale_late $STALE_NETS ;;
    *)
      echo "unknown run $name"
      status=1
      continue ;;
  esac
  built=$?
  if [ $built -ne 0 ]; then
    result="no model (see $work)"
  elif [ $engine = induction ]; then
    result=$(check_induction "$work")
  elif [ $engine = bmc ]; then
    result=$(check_bmc "$work")
  else
    result=$(check_aiger "$work")
  fi
  seconds=$(( $(date +%s) - start ))
  case $result in
    "$expect"*) verdict=PASS ;;
    *)          verdict=FAIL; status=1 ;;
  esac
  printf '%-4s %-29s expected %-15s got %s (%d s)\n' "$verdict" "$name" "$expect" "$result" "$seconds"
  if [ -f "$work/merge.log" ]; then
    sed 's/^/     /' "$work/merge.log" | head -3
  fi
done
exit $status
