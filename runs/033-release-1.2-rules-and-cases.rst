.. ============================================================================
.. 033-release-1.2-rules-and-cases.rst  Rules, tests and bench of release 1.2
.. ============================================================================

Run 033: rules, tests and bench cases of release 1.2
====================================================

Release 1.2 fixes design faults C15 and C14 in u_slot as a second
functional ECO on the release 1.1 database. This record covers the work
on the function side, on 2026-12-25: the bench budget, the measurements
that set the new rules of *Julier-BB baseband specification*, section
5.2, the RTL patch, the unit tests, proofs and bench cases, and their
results on the 1.1 and the patched RTL. The ECO itself is run 034.

Bench budget
------------

Runs 031 and 032 timed the 1.1 bench with other checks running beside it
under ``-j 4`` (20.9 s and 35.2 s), so neither is a figure for the bench
alone. Before any case was written, the sign-off command's bench check ran
alone on a quiet machine (load 0.08), on the 1.1 copy:

.. code-block:: text

   signoff run signoff/julier_bb_eco.toml --only bench --out build/signoff/bench11_alone
   PASS  bench        18 of 18 items passed, 113 s
   rtl_simulation_s 34.6 (sum of the twelve runs' wall times)

The new cases were therefore given about 1.13 x 34.6 = 39.1 s for the whole
bench, the most that run 032's load allows under the 40 s bar, and were
placed inside existing runs.

Measurements on the 1.1 RTL
---------------------------

A probe copy of the 1.1 copy (not kept) printed u_slot's events in the
whole bench. From a receive symbol's IDFT start decision to the first
cycle with ``rx_hold`` low, which is the first cycle in which the transmit
pilot's transform may start, every symbol with ``m_axis_tready`` high took:

==== ============== ========
M    QPSK, 16-QAM   64-QAM
==== ============== ========
32   150            158
96   284            307
160  512            549
480  1,328          1,435
==== ============== ========

These are the drain times D of the specification. The same copy, with the
pilot's transform held until a given number of cycles before the gap's
end, found the latest start that still kept the transmit slot free of zero
samples: 1,373 cycles before the gap term in run modes and 1,370 in run
workload at 0.8888 ns, and 1,376 in run modes at 0.800 ns with the 1.25
GHz define (one cycle later gave a zero pilot or a lost receive symbol).
The specification gives 1,373 and 1,376, and says that the clock crossing
moves the edge by up to 3 cycles.

At each minimum gap of section 5.3 the last receive symbol's IDFT started
1,499 to 1,503 cycles after the receive slot end at 0.8888 ns. Against the
new deadline this leaves 11 cycles at M = 32 and 64-QAM (G = 2) and 69 at
M = 480 and 64-QAM (G = 3), so no minimum gap changes.

RTL
---

``eco/1_2/rtl.patch`` changes u_slot, and u_fft and the top only to carry
one signal. C15: the deadline term subtracts ``rx_drain_cycles``, a table of
the engines' M and modulation (``engine_m``, ``engine_mod``), which hold the
receive slot's values until it has drained. C14: u_fft shows u_slot when
the collector starts a receive symbol (``rx_started``); u_slot counts
the started symbols that have not asked (``rx_unasked``), takes that count
into ``rx_stale`` during a sample domain reset, and answers every question
during the reset, and the next ``rx_stale`` questions, with a drop counted
in RX_DROPS and no other change. With the patch alone, bench run
backpressure passed at 0.800 ns with the 1.25 GHz define, and run starve
failed at both grades in its 1.1 deadline case, as the new rule requires.

Unit tests and proofs
---------------------

``slot_tb`` drives ``fft_rx_started`` and has two new tests. The deadline
test places a symbol's IDFT decision one cycle before and in the deadline's
cycle for a receive slot at M = 480 with 64-QAM before a transmit slot at
M = 32 with QPSK (G = 2), and at M = 160 with QPSK before M = 96 with
16-QAM (G = 3). The cut-slot test starts three symbols before and during a
sample domain reset and has them ask during it, in the new slot's first
cycle and after it, then a pilot and a data symbol of the new slot. Three
earlier frames were moved because their placement is past the new deadline
or cannot occur with a real FFT engine. ``tests/unit/mutants/run.sh``
builds the 1.1 sequencer (``slot_1_1``) and requires the four failures
below, and two further copies (drain time from the shadow, deadline one
cycle early) fail too.

.. code-block:: text

   deadline after M 480 64-QAM with M 32 QPSK next, G 2, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0
   deadline after M 160 QPSK with M 96 16-QAM next, G 3, IDFT decision in the deadline's cycle: IDFT starts after the slot end 1, expected 0
   sample reset with symbols in the FFT: question during the reset answered go 1, drop 0, pilot 0 (before 1), expected a drop with the pilot flag held
   stale question in the first cycle of a receive slot answered go 1, drop 0, pilot 1

``make unit`` passed (421 s) and ``make proofs`` passed (89 s) on the
patched copy:

=================== ========================================== ===========
run                 property                                   result
=================== ========================================== ===========
slot_every_question every question answered in the next cycle  proved
fft_answered        mutant 90 changes no output                proved
slot_stale_drop     a cut slot's question is dropped, changes  proved
                    no count, flag or pilot
slot_first_pilot    a slot's first own question is its pilot   proved
slot_unasked        the counters equal a queue of the starts   proved
slot_deadline       a waiting symbol starts its IDFT exactly   proved by
                    until the specified deadline               induction
=================== ========================================== ===========

Each new property gives a counterexample on the 1.1 sequencer or on the
copies above. Three of them assume that every question has a started
symbol and that no fourth symbol opens; that the FFT engine keeps this is
not proved (``fft_started`` was undecided at 428 frames in 1,200 s and is
not in the default runs). That no receive symbol holds the DFT result past
the pilot's start is not proved, because it rests on the DFT engine's and
demapper's times; the bench cases below cover it.

Bench cases
-----------

The cases act and observe at the ports. A stall from the start of a
receive slot holds its first data symbol, and its release, counted in
cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low, places the
last symbol's IDFT start against the deadline. Each case checks that every
data symbol comes out or is counted in RX_DROPS, the expected outcome, and
that the next transmit slot opens with its pilot (no zero pilot and no new
FIFO_ERRORS[31:16]).

====================================== ============ ====================================== =========================
case                                   run          placement                              on the 1.1 RTL
====================================== ============ ====================================== =========================
(a) M = 32, QPSK                       starve       IDFT start 3 cycles before and after   after: RX_DROPS rose by
                                                    the deadline                           0, 1 expected
(b) M = 32, QPSK                       starve       30 cycles before the 1.1 deadline      RX_DROPS, and the slot
                                                                                           opened with 1 zero pilot
                                                                                           and 1,024 underruns
(a) M = 480, 64-QAM                    backpressure 3 cycles before and after              after: as above
(b) M = 480, 64-QAM                    backpressure 100 cycles before the 1.1 deadline     RX_DROPS and pilot
(c) receive M = 480 64-QAM, transmit   backpressure 200 cycles after the deadline counted  RX_DROPS and pilot
M = 32 QPSK (SYMBOL written in the                  with the receive slot's D
receive slot)
(d) stall on the last symbol           backpressure M/2 + 67 + k (M/2 + 64 + k at 1.25     passes; the symbol starts
                                                    GHz) less and more 8 cycles: the       before both deadlines
                                                    pilot on time, then late with 1 zero
                                                    pilot and 1,024 underruns
starve deadline case                   starve       stall ending 40 cycles before and      2 symbols out, 1
                                                    after the new deadline                 expected; RX_DROPS 0, 1
                                                                                           expected
C14, cut slot                          reset_smp    last symbol in the FFT engine at a     0 of the new slot's 2
                                                    sample reset, the new slot 786 (717)   data symbols equal the
                                                    samples after the cut slot's end,      model's
                                                    loopback delay and channel set so that
                                                    it receives a whole earlier transmit
                                                    slot under another channel
====================================== ============ ====================================== =========================

Every case passes on the patched RTL at 0.8888 ns and at 0.800 ns with the
1.25 GHz define, and the starve deadline case fails with the other grade's
define in both directions. On the 1.1 RTL, runs starve, backpressure and
reset_smp fail at both grades; the (a) placements before the deadline and
case (d) pass there, because the fault does not reach them.

Weak points, said plainly: the IDFT start cannot be seen at the ports, so
the placements rest on the specification's natural start (about 1,500
cycles) and two constants found at the ports (2.5 cycles for the core
seeing the slot end, a 3-cycle read-ahead at QPSK); the outcomes were
checked 2 to 4 cycles from the edge, not at it. The C14 release offsets
were chosen as the latest at which the 1.1 RTL took the question into the
new slot, and that the question meets exactly the slot's first cycle is
not proved; the case checks the slot's start on the sample edge and fails
if a timing change moves it.

Bench time
----------

The sign-off command's bench check, alone on a quiet machine (load below
2), on the 1.1 and the 1.2 copies, at 0.8888 ns (``rtl_simulation_s``,
the sum of the twelve runs' wall times):

======== =================================== ==========================
copy     runs, in order of time of day       seconds
======== =================================== ==========================
1.1      07:47, 12:05, 12:08, 12:12          34.6, 21.6, 29.7, 21.6
1.2      12:03, 12:07, 12:10                 31.3, 26.8, 29.7
======== =================================== ==========================

The same bench varied by up to 60% from run to run, more than the budget's
margin, so a single pair of figures does not judge it. Every 1.2 figure is
under the 39.1 s budget and the 40 s bar. Compared by the fastest time of
each run over these trials, the three runs that hold the new cases grew
from 7.13 s to 10.23 s (backpressure 1.15 to 2.57, reset_smp 3.60 to 4.73,
starve 2.38 to 2.92), which is 1.15 times the 1.1 bench's 20.5 s; the
simulated time grew from 2,403 to 2,616 us (1.09 times). Against the
fastest 1.1 figure (21.6 s) the fastest 1.2 figure (26.8 s) is 1.24 times,
but the runs without new cases also ran slower in the 1.2 trials.

The bar is therefore met alone with about 8 s to spare at worst, and the
new cases take about 1.15 times the 1.1 bench where the budget allowed
1.13. Under the load of a whole sign-off run (run 032: 35.2 s for the 1.1
bench) the 1.2 bench can come near the 40 s bar; the release run will show
its figure. No check was dropped or weakened to fit.
