.. ============================================================================
.. 027-mutant-survivors-answered.rst  Tests and proofs for survivors 19, 90, 101
.. ============================================================================

Run 027: mutant survivors 19, 90 and 101 answered
=================================================

Three of the six survivors of the release run's mutant check (run 022)
rested on a reading or had no explanation: 19, a status launch toward a
sample domain in reset, 90, u_fft.answered set a cycle early, and 101, the
hold value of u_demap.l1_last at 1. Each now has a unit test that passes on
the RTL and fails on the mutant, and 90 also has a proof in its context.
The reading of 90 in run 014 was wrong. The mutant changes the block's
outputs, but only where the RTL itself stops its receive path, which is a
design fault (section 3).

The tests and proofs are those of commits b68979e, 5b9d2a8, 80e6886 and
a08042a, run on the RTL of 0f4f50b. ``tests/unit/mutants/run.sh`` applies
each mutant to a copy of the RTL in the build folder, as the mutant check's
Yosys netlist shows it (``mutate.py``), and builds each test on the RTL and
on the copy.
``make proofs`` runs ``tests/formal/run.sh``. The simulations of the whole
block in sections 2 and 3 ran on a copy of the top-level testbench with
one added case each, in the build folder. The copy read the design's
inside to time its resets, and was not kept.

.. code-block:: text

   PASS 19 status_tb: passes on the RTL, fails on the mutant:
        ERROR: the FIFO_ERRORS clear written during the sample-domain reset never reached the sample domain
   PASS 90 tb_fft: passes on the RTL, fails on the mutant:
        FAIL 11865: receive symbol 6 pilot flag 1
   PASS 101 demap_tb: passes on the RTL, fails on the mutant:
        [1169] %Error: demap_tb.sv:100: ... beat 178: got ... keep 3f last 1, expected ... keep ff last 0

   PASS fft_answered         expected proved          got proved (47 s)
   PASS fft_idle             expected counterexample  got counterexample asserted in frame 3 (12 s)
   PASS fft_pilot_paired     expected counterexample  got counterexample asserted in frame 1 (13 s)
   PASS slot_answer          expected proved          got proved (1 s)
   FAIL slot_every_question  expected proved          got counterexample asserted in frame 8 (1 s)

The outcome per survivor follows.

====== ========================================== ================================= ============================
mutant answer                                     result                            open
====== ========================================== ================================= ============================
19     unit test of the status crossing           RTL passes, mutant fails          port-level bench case
90     proof in its context, FFT unit test        proved in context, mutant fails   design fault, bench case
                                                  the unit test
101    demapper unit test, stall in mid-symbol    RTL passes, mutant fails          port-level bench case
====== ========================================== ================================= ============================

1. Survivor 101: the last flag of LLR stage 1
---------------------------------------------

The mutant sets l1_last whenever the LLR pipeline stalls, so the word held
in stage 1 is marked as the symbol's last. The packer then flushes early,
which reaches ``m_axis_tlast`` only if the packer runs down to 8 bytes or
fewer before the true last word arrives. At QPSK (4 bytes a word against 8
a beat) it runs down within a few cycles of a stall, and the symbol ends
early. At 16-QAM (8 bytes a word) and 64-QAM (12) the packer stays fuller
while the symbol streams, and no early end was seen, neither in the unit
test at M = 32 nor in the bench. The bench stalls ``m_axis`` only at 16-QAM
and 64-QAM (runs backpressure and reset_smp), and that is why the mutant
survives it. The demapper unit test already caught it with its
random backpressure. It now also stalls ``m_axis_tready`` for 16 cycles
from the middle beat of every symbol, and the mutant fails at M = 96, QPSK,
with ``m_axis_tlast`` on beat 178 of the run instead of the symbol's last
beat. The RTL passes both read latencies (demap and demap3).

``m_axis_tready`` is a port and QPSK a supported modulation, so the fault
is reachable at the ports. A bench case with QPSK and a random
``m_axis_tready`` would catch it through the symbol length. It is not part
of this run.

2. Survivor 19: a status launch toward a sample domain in reset
---------------------------------------------------------------

Without peer_ready in its launch, the register file's sample status source
launches in every ring cycle while the sample domain is in reset, and each
launch takes the pending clears. A clear of FIFO_ERRORS or a read of
WINDOW_CYCLES made in that time never reaches the sample domain. The
reading in run 014 held that the reset clears the counters anyway and that
no count arrives before the clear would land. The second half does not
hold. In the copy of the bench, with R = 0, T = 2 and G = 0 and sample
resets of 40 ns, the transmit FIFO's underrun count started 19 to 20
``smp_clk`` cycles after the release, and the first status take came 37 to
38 cycles after it, with 19 underruns counted (three resets).

``status_tb`` holds the register file and the sample-domain sequencer on
their own clocks, with the counters modelled as the converter interface
and the window control keep them. It checks two rules of *Julier-BB ports
and registers*, section 6.5, that a clearing write or read is carried to
the source domain and that no read after it returns a count from before
the clear.
After a clear in normal operation, the sample domain is reset, the clears
are made while the ring domain sees it in reset, and underruns and a window
end follow the release at once. On the RTL both clears arrive, and of 442
underruns after the release 405 are counted after the clear and 37 made
before it are discarded, as section 6.5 allows. On the mutant neither clear
arrives, FIFO_ERRORS reads 35 and WINDOW_CYCLES 9 from before the clear, and
the test fails with 108 errors. A bench case would need the same
configuration and a read of FIFO_ERRORS in the first snapshot after the
release. It is not part of this run.

3. Survivor 90: u_fft.answered a cycle early, and a lost question
-----------------------------------------------------------------

The mutant sets answered in the cycle after the pass-five question and
keeps it until the next question. Where the answer comes in the cycle after
the question, as u_slot gives it, the early value is read only by the pilot
mux, whose fd_pilot the equalizer reads only with fd_valid. The proof
``fft_answered`` shows this with a miter of the FFT engine and the mutant,
each closed by an answer (go or drop, free) in the cycle after each question,
with rx_pilot, test_mode, the reset and every other input free, the three
memory macros cut at their pins (read data shared, pins compared), every
output compared and fd_pilot compared where fd_valid is high. Both copies
start from zeros. The mutant's register bits other than answered and
fd_pilot are paired by name with the RTL's (5,239, besides 106 input
registers that Yosys had already shared between the copies) and must load
equal values in every cycle, which makes the pairing exact. PDR proved it
with an inductive invariant of 916 clauses in 31 s. The same flow found a
counterexample in frame 3 for a changed idle output (``fft_idle``), and in
frame 1 when fd_pilot is paired too (``fft_pilot_paired``). X values of the
RTL are taken as 0 in both copies.

The context does not hold. ``slot_answer`` proves that u_slot answers every
question in the next cycle except a question in the first cycle of a
receive slot (receive_begin), which it never answers, and
``slot_every_question``, the same property without that exception, fails in
frame 8. The FFT engine then waits in its answer state forever. In the
copy of the bench, at M = 96, 16-QAM, R = 2, T = 2, G = 3, sample resets
of about 200 ns were timed to end so that the receive slot began in the
cycle of a question, which they did in the fourth attempt with the RTL and
in 2 of 13 with the mutant. With the RTL the engine was still waiting
20,000 core cycles later, with no receive symbol transformed in that time.
With the mutant the engine went on with the answer of the symbol before.
So survivor 90 changes the outputs, and only in the case of a design
fault. The fault breaks the rule that every receive symbol is transformed
or dropped and counted (*Julier-BB baseband specification*, section 3.4),
and it is open. No RTL was changed in this run.

The FFT unit test now has two late answers (40 cycles) that differ from
the answer before them. On the mutant symbol 6, a drop, runs pass five with
the pilot flag of the symbol before, and symbol 7's pairs are wrong. The
RTL passes. The late answer is the engine's own rule (it waits in its
answer state), not an input that u_slot gives.

The proof with an answer that may be withheld (``fft_withheld``, not in the
default runs) was undecided: PDR reached frame 310 in 900 s, and its
counterexample lies past the end of pass four, about 1,350 cycles deep.
The equivalence tool of the flow, given both closed engines as gate
netlists, in its sequential mode from reset with registers paired freely
and a 900 s budget, ended without an answer after 831 s. It named the next
state of answered as the point that differs under pairing by name, and
found no relation that pairs them, so Yosys and ABC stand in here.

4. What was not run or stays open
---------------------------------

- ``make unit`` stops at the sample-domain unit test, whose transmit_reset
  case fails on the converter interface's assertion added in commit
  7c72529. This run did not change that test. The other unit scripts and
  the mutant tests were run one by one and pass.
- ``make proofs`` fails on ``slot_every_question`` until u_slot answers a
  question in the first cycle of a receive slot.
- No bench case was added for 19, 90 or 101, so the sign-off mutant count
  is unchanged (26 of 30, 18 of 20 in control, run 022). The mutant check
  itself was not run.
- Survivors 11, 13 and 20 were not revisited.
