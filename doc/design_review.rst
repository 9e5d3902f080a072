.. ============================================================================
.. design_review.rst  Julier-BB design review findings and their tests
.. ============================================================================

=================================
Julier-BB design review
=================================

Before design work, the plan was worked through case by case against the
requirements, with its budgets recomputed: area and pins against the
floorplan, timing across boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below is a case that fails under
the plan as first written. Rows R1 to R12 come from that work, rows C1 to
C4 were found later by reading the specification against the requirements,
and rows C5 to C7 by the bit-accurate model and the top-level testbench on the
integrated design. Rows C8 to C10 come from a second reading of the plan and
of the frozen design, and C8 and C9 changed the RTL after its freeze; C11
was found by a trial bench sweep of resets across an open payload symbol and
also changed the RTL. Rows S1
to S12 come from a reading of the changed part of the specification (reset
rules and the hold and commit of the pending set) against the requirements
alone, without the RTL, before those two changes were built.
The table gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named as the top-level testbench names them, and an entry
marked planned names a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - At M = 480 five DFT passes take about 1,350 cycles and hold both DFT
       SRAMs, so neither the transmit load nor the receive unload can
       overlap. A symbol needs about 1,630 cycles against 1,562.5, and the
       FIFOs fail within a few symbols.
     - serious
     - Four passes at M = 480, one of them radix 6, in 1,060 cycles. The
       load or unload fits in the remaining 502.5.
     - workload
   * - R2
     - With a 32-sample head and tail in the DFT input, M from 12 to 60
       leaves no data, and at M = 480 the head spreads over 68 converter
       samples instead of 32.
     - serious
     - Head and tail take M/32 DFT inputs each, so M is 32, 96, 160 or 480.
       Other values are refused.
     - modes, registers
   * - R3
     - Six SRAM columns (91.96 um) and four 20 um channels need 171.96 um
       west of the notch, against 169.3 um at the 54% outline.
     - moderate
     - The unique-word SRAM moves to the south edge. Five columns and three
       channels take 143.6 um, and the floorplan script checks the fit.
     - planned: floorplan check in CI
   * - R4
     - The clock controller (about 90 ps), an ICG level and a 247 um route
       from a west clock port to the farthest SRAM give 394 to 444 ps of
       insertion delay, over the 350 ps limit.
     - serious
     - Clock ports near the middle of each domain, SLVT clock buffers, a
       trunk on M7, SRAM clock pins at the south end, ICGs at the leaves,
       and the functional clock through one mux only.
     - planned: trial clock tree run
   * - R5
     - A reset of one FIFO side alone moves several Gray bits at once, so
       the other side sees 4 or 15 entries and reads stale samples and
       flags. A ring reset alone leaves the shadows with defaults or stale
       values.
     - serious
     - Either reset clears both FIFO sides, which leave reset only when both
       are released. Configuration crosses by four-phase request and
       acknowledge, and a core or smp reset asks for a full reload.
     - reset_core, reset_smp, reset_ring, reset_all
   * - R6
     - A change of M written at cycle 700 of a symbol corrupts up to three
       symbols, and the core and smp copies change at different times.
     - serious
     - Ring writes go to a pending set, which is copied to both shadows only
       at the end of a slot.
     - midslot
   * - R7
     - The zero-forcing weight is 0/0 at H = 0, and a deep fade multiplies
       the noise by up to 1,000 before the IDFT spreads it over every output.
     - serious
     - MMSE weight with sigma2 from SIGMA2. The weight is 0 at a zero
       denominator and saturates at 8.
     - fade, and the model's self-test with a zero and a deep fade
   * - R8
     - With ``m_axis_tready`` low for 400 cycles the IDFT result is never
       released, the FFT memories stop rotating and the receive FIFO
       overflows. When ``s_axis`` starves, the DAC output is undefined.
     - serious
     - Whole receive symbols are dropped and counted, and ``m_axis_tlast``
       ends each symbol. A transmit symbol starts only with its payload
       buffered, and otherwise a counted zero symbol is sent.
     - backpressure, starve
   * - R9
     - An ICG whose enable or SE is held at 1 by case analysis passes no
       clock edge in OpenSTA. With ``scan_en`` at 1 the shift paths get no
       hold repair, and with the controller's gate held open in func no
       register is clocked.
     - moderate
     - The functional clock bypasses the pulse gate, and the flow's
       constraints leave ``test_mode`` and ``scan_en`` free. Case analysis
       stays in the sign-off constraints.
     - planned: CI flow to global placement with no unconstrained endpoint,
       planned: sign-off timing in shift mode at FF
   * - R10
     - The turnaround from a receive to a transmit slot is undefined, because
       the last receive symbol still holds the engines for almost two
       symbols after its last sample.
     - moderate
     - The minimum gap for each M is derived from the schedule, 2 symbols at
       M = 32 and 3 otherwise. A shorter gap starts the transmit slot with
       counted zero samples.
     - planned: turnaround run at the minimum gap of each M
   * - R11
     - With one feed point a bump on a 40 um pitch, a sheet estimate gives
       2.6 to 4.1% static drop near the SRAM row, depending on the block's
       offset on the bump grid.
     - moderate
     - A bump row over the SRAM row, and each bump feeds the M9 straps under
       its 16 um pad at several points.
     - planned: sign-off ir check with the feed points as sources
   * - R12
     - The correlator range (32 to 96 taps at 100 to 135 cells a tap) moves
       the total by only 6 to 9%, while hold buffers on the 752 SRAM input
       pins may add 3,800 cells.
     - minor
     - None. The first synthesis set the taps to 32, the value nearest
       50,000 cells, and the planned size was corrected to about 107,000
       cells rather than padded or cut.
     - first synthesis record in runs/ (run 001)
   * - C1
     - The 64-tap peak appears only at head sample 31. After the search
       window and up to 16 update cycles, the head has already passed into
       the receive FIFO, so the correction cannot land on it.
     - serious
     - A 79-sample delay line (31 + 2 x 16 + 16) before the receive FIFO,
       with the start flag attached at its output.
     - sample-domain unit test (flag on the corrected first head sample,
       update delayed to 16 cycles), workload, midslot
   * - C2
     - When the window moves earlier, the next symbol starts before the open
       symbol holds 1,024 samples, and the samples that both share are lost
       to one of them.
     - serious
     - The shared samples are written to both FFT memories until the old
       symbol holds 1,024. The next memory is free, because the previous FFT
       has ended within 1,400 cycles.
     - FFT unit test (early start flags), sample-domain unit test (window
       moving earlier)
   * - C3
     - A drop check at FFT start drops every second symbol, because FFT n + 1
       starts at 1,562.5 cycles while the IDFT of n holds both DFT SRAMs until
       2,420 (2,480 at the budgets). A check that ignores the running DFT has
       no drop point on a long stall.
     - serious
     - The decision is made just before pass five. Without a free DFT load
       memory, pass five's output is discarded, the symbol counted and the
       FFT memories released on time.
     - workload (no drops with ``m_axis_tready`` high), backpressure
   * - C4
     - A sample-domain reset alone clears both FIFOs and would withdraw
       ``m_axis_tvalid`` before its beat is accepted, which AXI4-Stream
       forbids.
     - moderate
     - On a sample reset alone the pending beat is held until accepted, and
       the symbol already in the DFT and LLR path finishes with
       ``m_axis_tlast``. Only new symbols are blocked until the FIFOs are
       released.
     - reset_smp with ``m_axis_tready`` low
   * - C5
     - A window correction inside a slot moves the data symbols' FFT window
       but not the pilot's, so the channel estimate lacks the phase ramp of
       the move. At M = 480 the model gave 574 to 1,408 wrong LLR signs of
       2,700 for delays of 1 to 8 samples.
     - serious
     - The window offset relative to the slot's pilot travels with each
       symbol-start flag, and the equalizer multiplies bin b by
       exp(-2 pi i b d / 1024).
     - equalizer unit test (d from -64 to 63), model self-test with delays
       1, 4 and 8, delay
   * - C6
     - An ``m_axis`` stall that holds the demapper into the gap before a
       transmit slot delays the transmit pilot, and the whole transmit slot
       goes out one symbol late as zeros.
     - moderate
     - A deadline in the gap drops the receive symbols that have not started
       their IDFT, and the pilot is loaded while the demapper finishes.
     - backpressure, slot unit test (stall across the gap)
   * - C7
     - The pending set is copied at the end of a receive slot, while its last
       symbols are still in the engines, so a write in mid-slot reached the
       old slot's last IDFT and demapping.
     - moderate
     - The engines work from a copy that is held until the receive slot has
       drained.
     - midslot, slot unit test (configuration held over the drain)
   * - C8
     - A configuration crossing keeps a copy of the other domain's reset that
       the other domain's raw reset clears asynchronously, and logic that
       keeps running reads it: in the core, the sample reset's copy feeds the
       phase hold-off, slot_active (so in_receive and in_transmit),
       smp_ready and smp_dirty; in the ring, the core reset's copy feeds the
       written mask and cfg_dirty; each FIFO side is cleared at once by the
       other domain's reset while wr_ready and rd_valid feed running logic.
       At an arbitrary phase a reading flop can go metastable, and two
       flops can see the assertion in different cycles, so that one unit
       starts a slot that another treats as stopped.
     - serious
     - Every such view is a reset synchronizer followed by a two-flop
       synchronizer of the reading clock (peer_rst_sync), so all readers see
       the assertion at one edge: edge 2 or 3, release at edge 4 or 5. Each
       FIFO side sees both resets that way, and its pointer synchronizers
       have three stages, so a pointer moved by a reset never reaches the
       other side before its reset view. The snapshot, clear and pending set
       payloads have no reset. Interface specification, 5.1 and 5.3; the
       views are listed in the crossing list.
     - reset_core, reset_smp, reset_ring, reset_all at the minimum length
       of 40 ns, each reset stepped one cycle against the other clock, and
       twelve sample resets spread over transmit slots; FIFO unit test
       (both resets at random phases at the minimum length, words in order,
       ports held off from edge 3 and back by edge 5)
   * - C9
     - A new 32-tap sign pattern needs CORR_PATTERN0 and CORR_PATTERN1, and
       with its threshold three writes. While slots run, a slot end can fall
       between them, and the correlator then runs a whole slot on half of the
       old pattern and half of the new one, with a false peak possible.
       Software has no way to mark a set complete.
     - moderate
     - CFG_COMMIT (0x0F): with its hold set, a copy takes only the set made
       by the last commit, and writes after the commit wait for the next
       one. Interface specification, 6.4 and 7; the copy rule is in the
       model (config.py).
     - delay (the correlation case: CORR_PATTERN0 negated under a hold,
       slot ends, then CORR_PATTERN1 and the commit; the negated whole
       pattern finds every boundary and a half-negated one none, so the
       peak count through TIMING shows each slot ran on one whole pattern;
       a threshold written after the commit stays out of its copy),
       registers (CFG_COMMIT fields and answers), model config check
   * - C10
     - In at-speed capture the fast domains take two pulses of their own
       clocks from the clock controllers. The ring domain has no controller,
       and a ring_clk edge during capture would clock its flops at a time the
       tester does not control.
     - moderate
     - The ring domain runs from scan_clk in both test modes, through its
       clock mux, and takes no ring_clk edge.
     - gate-level clock-controller simulation (make gatesim, occ step: ring
       domain edges counted against scan_clk and ring_clk in shift, capture
       and functional mode; fault run with the ring mux select forced)
   * - C11
     - After a core reset ``s_axis_tready`` rose before the configuration
       reload reached the core, so a symbol offered at once was framed with
       the reset values (M = 480, QPSK), discarded and counted in
       FRAME_ERRORS, against section 7 ("``s_axis`` beat in or just after a
       reset: not accepted"). Found with core_rst_n low for 20 ns and a
       six-beat symbol at M = 96 offered at the first ready cycle.
     - moderate
     - ``s_axis_tready`` stays low after a core reset until the reload has
       landed (u_slot's reload flag closes the port). Interface
       specification, 5.1.
     - reset_core (after each of the eight core resets at the minimum
       length, a symbol of six beats at M = 96 and 16-QAM waits at
       ``s_axis`` from the release, is taken whole from the first ready
       cycle and leaves FRAME_ERRORS at 0, and the one after the last reset
       is received with its 360 LLRs). The reload is seen at the ports only
       through the framing.
   * - S1
     - The minimum reset lengths said that each crossing's copy of a reset
       is cleared asynchronously, against the new two-flop views.
     - moderate
     - Section 5.3 rewritten with the new latencies.
     - specification text
   * - S2
     - At the old minimum of 2 ring_clk cycles (20 ns) a core reset can end
       before the ring domain's view of it has fallen (edge 3, up to 30 ns),
       so the ring half of a pair is cleared after the core has restarted.
     - serious
     - Minimum 4 ring_clk cycles (40 ns) for every reset, and every clock
       runs until edge 5 after the last release. Section 5.3.
     - reset runs at the minimum length
   * - S3
     - The port hold-off rules gave no latest edge to go low after another
       domain's reset, no edge to come back, and left "seen at" undefined.
     - moderate
     - Section 5.1 defines the edge count and gives a table per port: low
       from, and back after the release.
     - tb_reset_monitor in every reset run
   * - S4
     - Status payloads without reset seemed to make reads before the first
       snapshot unknown.
     - minor
     - Section 5.1 states that a read returns the ring domain's copy, which
       has its reset value until the first snapshot crosses, and that a
       payload is read only after a take.
     - registers (reset values after each reset)
   * - S5
     - "Bit 1 written with bit 0 clear does nothing" contradicted the end of
       the hold by a write with bit 0 clear.
     - moderate
     - Every write sets or clears the hold with bit 0; bit 1 acts only with
       bit 0 set. Section 6.4.
     - registers
   * - S6
     - "Never reach that copy" for writes after a commit conflicted with the
       end of the hold before the copy; the copy at once while stopped after
       the end of a hold was not stated.
     - moderate
     - Stated as "while the hold stays set", the end of the hold sends every
       waiting write with the next copy, at once while stopped. Sections 6.4
       and 7.
     - registers, model config check
   * - S7
     - Setting the hold while writes already wait was undefined.
     - moderate
     - They wait for the next commit; a copy already asked for still happens
       and carries no register. Section 6.4.
     - model config check
   * - S8
     - The content of the committed set and of a reload under a hold, a
       commit during a core reset, and a ring reset with a set waiting were
       undefined.
     - moderate
     - The committed set holds every register as of the last unheld copy or
       commit; a core reset under a hold reloads from it; a commit during a
       reset reaches the core with the reload or the copy after it; a ring
       reset loses the waiting set. Section 6.4.
     - model config check
   * - S9
     - A commit written while the copy of CTRL.enable = 0 is in flight
       seemed to wait for ever for a slot end.
     - moderate
     - A copy that waits when CTRL.enable = 0 lands is made once the block
       has stopped. Sections 4.3 and 6.4.
     - specification text (the copy while stopped is the existing rule)
   * - S10
     - CFG_COMMIT[1] after the release of all resets, in the response to a
       commit, and for refused writes was undefined.
     - minor
     - Section 6.4 states each case.
     - registers
   * - S11
     - Section 7 lacked rows for a commit against a slot end, a copy in
       flight, a core reset, and a ring reset with a set waiting.
     - minor
     - Rows added to section 7.
     - specification text
   * - S12
     - The reset section carried revision history, and the added FIFO cycle
       might move the deadline and gap figures.
     - minor
     - History removed. The figures are kept: the added cycle is one
       smp_clk cycle of FIFO latency against gaps of whole symbols, and the
       bench runs that run at the minimum gap and the transmit deadline pass
       with it.
     - workload, backpressure, starve

Hand-off review of release 1.0
==============================

Release 1.0 was read as a chip team reads a hand-off, and the work that
prepares a 1.25 GHz grade of the same RTL and outline was read against
the bench, the constraints and the flow. Rows H1 to H7 come from the
hand-off, rows G1 to G4 from the grade, and rows C12 and C13 were found by
the tests that answer the mutant survivors (row H6). The rows use the same
columns as the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - The release document named the release by a tag that the landed
       repository does not hold, and its rebuild began with ``git checkout
       v1.0``, which fails in a new clone.
     - moderate
     - Each release is named by the commit of its sources and of its
       documents, and is rebuilt by commit. No document depends on a tag.
     - checkout of 89568a0 by its full hash in a new clone without tags
   * - H2
     - The GDS carried its write date and the abstract and reports printed
       their build folders, so a rebuilt view could not be checked against
       the release by checksum.
     - moderate
     - The GDS is written with its dates at 0, no view names a build
       folder, the release's view manifest is committed, and ``make
       views-check`` rebuilds the views and compares them with it.
     - run 025 (three builds with equal SHA-256 for all 21 views;
       views-check fails on a changed view), ``make views-faults``
   * - H3
     - check_clocks took an arrival of INF as a number and failed on the
       skew it gave, not on the arrival; check_capture and the worst-path
       report passed an endpoint whose slack was INF.
     - moderate
     - Every figure that a project check reads must be a finite number,
       or the check fails with the figure named.
     - run 026, ``make check-faults`` (one fault for each check that reads
       figures)
   * - H4
     - The views' make file named the equivalence tool's variables and
       build folder outside ``tools/``.
     - minor
     - The views' equivalence run is one call in the tool include.
     - run 025 (``make -n views`` prints the same commands)
   * - H5
     - The abstract's supply pins lie under bumps over the core rows, while
       the static drop was computed from the points of the committed feed
       point list. A feed point outside every pin would feed the grid where
       the chip cannot.
     - moderate
     - Compared point by point: each of the 259 feed points (144 VDD, 115
       VSS) lies inside a supply pin of its net, and each of the 44 bump
       ports holds at least one. The drop stands as computed. ``make views``
       fails on any other outcome.
     - run 025, the feed point step of ``make views``, ``make views-faults``
   * - H6
     - Mutant survivors 19 (a status launch toward a sample domain in
       reset) and 90 (u_fft's answered a cycle early) rested on a reading,
       and 101 (the enable of the demapper's l1_last) had no explanation.
     - moderate
     - 19 and 101 each have a unit test that passes on the RTL and fails on
       the mutant. 90 is proved to change no output while every pass-five
       question is answered in the next cycle, and the FFT unit test fails
       on it. The design is not changed.
     - run 027, ``make unit``, ``make proofs``
   * - H7
     - ``make unit`` failed on the sample-domain case transmit_reset since
       the assertion that answers survivor 13 was added: the case holds a
       FIFO reset inside a transmit slot, which the assertion states the
       block never makes.
     - minor
     - The unit bench turns that assertion off only in a case whose
       stimulus holds such a reset.
     - ``make unit`` (sample-domain tests and their negative runs)
   * - G1
     - The bench took core_clk only near 0.8888 ns. A run at another
       period printed an error, cleared its error count and ran at
       0.8888 ns, so it ended in BENCH PASS.
     - serious
     - The bench takes 0.8888 and 0.800 ns, each within 1%, ends in BENCH
       FAIL on any other period, and derives its period rules (minimum
       gaps, reset steps, the FFT inside the symbol) from the period.
     - run 024 (whole bench with coverage and gate-level simulations at
       both periods; failures at 0.85, 0.70, 0.7919, 0.8978 ns, NaN, INF)
   * - G2
     - The core_clk period was a literal in every mode's SDC and the flow
       SDC, with derived figures (core_rst_n input delay and bound, the
       crossing bounds with core_clk as the faster clock) that a change of
       the clock alone would leave at 888.8 ps.
     - serious
     - One file per grade sets the period, every derived figure is
       computed from it, and a mode file read without it stops.
     - run 023 (constraints of every mode as the timer reads them: release
       1.0 and grade 1125 equal line for line; grade 1250 differs only in
       the derived figures), ``make check-grades``
   * - G3
     - The bench and the SDC files are inputs of the release run, so the
       1.0 sign-off did not cover the sources that now build the block, and
       the views would hand over constraints that no sign-off read.
     - serious
     - ``GRADE`` selects a grade's settings, build folder and design
       description, with the 1.125 GHz block the default; the
       starting-utilization band of the flow and of the floorplan check
       come from the grade's settings; and the block is signed off again
       on the final sources.
     - runs 028 and 029 (DEF and netlist byte for byte those of run 022);
       run 029, the release run of the 1.0.1 sources (af9a7b9): SIGNOFF
       PASS under the release bars, the project's checks and views-check
       passing
   * - G4
     - u_slot counts the transmit deadline as G x 1,562.5 - M/2 - 1,440
       core cycles, the 1.125 GHz symbol in core cycles. At 800 ps the
       deadline falls G x 139 ns earlier than intended, so a stalled
       ``m_axis`` loses receive symbols sooner. No bench case times it.
     - moderate
     - The gap term is G x JULIER_TWO_SYMBOL_CYCLES / 2, rounded down, with
       the define 3,125 by default and 3,472 in the 1.25 GHz design
       description, in the RTL patch of release 1.1. At the default it
       equals the released term for every G from 0 to 15, so the 1.125 GHz
       logic is unchanged. It is the only figure that the RTL counts in
       core cycles of the symbol. The specification lists it and the
       figures that follow from the symbol at both grades (*Julier-BB
       baseband specification*, section 3.1), with the minimum gaps of
       each grade (*Julier-BB ports and registers*, section 4.1).
     - the ECO's equiv check against the patched RTL resynthesized at the
       default (run 030); bench run starve times the deadline with a
       stalled ``m_axis`` at 0.8888 and 0.800 ns and fails with the other
       grade's value at each (run 031)
   * - C12
     - u_slot never answers a pass-five question asked in the first cycle
       of a receive slot, and u_fft then waits for ever: the receive path
       stops until a core reset. A sample reset that ends on that cycle
       causes it. The lost question can also count in RX_DROPS without an
       answer, when the count of the slot before is still standing.
     - serious
     - Fixed in release 1.1: u_slot counts the questions of a receive slot
       from its first cycle, that cycle included, so a question in it is
       answered as the slot's first (pilot, go) (*Julier-BB baseband
       specification*, section 3.4). The routed block was changed by a
       functional ECO of 17 cells.
     - ``make proofs``: slot_every_question proved without a bound, and
       fails in frame 8 on the released sequencer; ``make unit``: slot_tb
       fails on the released sequencer; bench run reset_smp, 49 sample
       resets released over a receive slot's start, fails on the 1.0.1 RTL
       and passes on the patched RTL (runs 030 and 031)
   * - C13
     - *Julier-BB ports and registers*, section 5.2, said that FIFO_ERRORS
       reads 0 once the next snapshot after a sample reset has crossed.
       With R = 0 and G = 0 the first snapshot read 21 transmit underruns.
     - minor
     - The specification was wrong, not the RTL. The reset clears the
       counters, and the restarted sequence opens its transmit slot about
       ten ``smp_clk`` cycles after the release with the transmit FIFO
       empty, so each count is a zero sample that was sent after the
       release. Section 5.2 now says so, and section 6.5 that a clear made
       during the reset goes with the first snapshot after it. No RTL
       change.
     - bench run starve: R = 0, G = 0, FIFO_ERRORS read back to back over
       the release; the first snapshot after it reads 21 underruns, fewer
       than the 62 zero samples seen on ``cnv_tx`` before that read (runs
       030 and 031)

Review of release 1.1
=====================

Release 1.1 fixes C12 by a functional ECO on the routed 1.0.1 block, and
adds the bench cases that the 1.25 GHz grade will be held to. The plan of
the ECO was checked before the work against the cases in rows E1 to E7,
and rows P1, P2, C14 and C15 come from the bench and proofs of this
release. The rows use the same columns as the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - Mutant survivors 19 (a status launch toward a sample domain in
       reset) and 101 (the demapper's l1_last held at 1 in a stall) were
       answered by unit tests alone; no port-level bench case caught them.
     - minor
     - Bench run starve clears FIFO_ERRORS during a sample reset and reads
       the first snapshot after it (0 on the RTL, 21 underruns from before
       the clear's arrival with mutant 19), and runs QPSK at M = 96 with
       ``m_axis_tready`` random at 50%, checking every symbol's length,
       ``tkeep`` and ``tlast`` (mutant 101 ends symbols early).
     - the sign-off mutant check of run 031 (19 and 101 caught by
       test=starve); each mutant applied alone to the whole bench fails
       starve only
   * - P2
     - The gate-level reset bench held each reset for 20 ns, below the
       specification's 40 ns minimum.
     - minor
     - Each reset is held 40 ns.
     - ``make eco-gatesim`` at 888.8 and 800 ps (run 031)
   * - E1
     - An ECO rule kept in a stage input of the flow would change that
       input's hash and restart the 1.0.1 block from synthesis, with a
       database that is no longer run 022's.
     - serious
     - The ECO's rules stand in ``eco/eco.mk`` and its scripts in files
       that no stage lists; the Makefile gains its include and recipe
       lines. The base's stage inputs, RTL, bench, tests, constraints,
       design description and sign-off configuration are those of
       af9a7b9, and ``make`` stops unless the base's DEF and netlist have
       run 022's hashes.
     - ``git diff af9a7b9`` over those paths is empty (``make
       eco-base-sources``, release run 032); the base check of runs 030 to
       032
   * - E2
     - A base cell resized by timing repair and legalized again moves, and
       the frozen placement fails.
     - moderate
     - The ECO places its own cells on free sites and runs no legalizer or
       repair; it stops if a base cell moved or changed its master.
     - frozen placement, cells_moved 0 and cells_resized 0 (runs 030 to
       032)
   * - E3
     - An added register changes the clock tree and a scan chain, and the
       register and its chain neighbour fail the frozen check unless
       listed.
     - moderate
     - The fix adds no register, so no chain changes and the clock tree is
       kept whole. Only the six registers whose next state changes are
       excepted.
     - frozen clock_tree and logic (runs 031 and 032); 40 chains, longest
       599 flops (``make eco-check-routed``)
   * - E4
     - A new case that fails inside one of the twelve runs fails that run,
       and with it coverage, mutants and gate simulation.
     - serious
     - A case joined a run only after it passed on the patched copy. The
       existing run backpressure fails at 800 ps with the 1.25 GHz define
       (row C15); it fails only the target ``eco-function-1250``, which
       stands in ``signoff/pending``.
     - run 031 (bench, coverage and mutants at 0.8888 ns)
   * - E5
     - CI with the patched copy's bench, coverage and mutants besides the
       base's checks could run far past 20 minutes.
     - moderate
     - CI keeps the base's lock, design and bench checks and runs coverage
       and mutants on the patched copy in place of the base's.
     - local ``make -j3 ci`` on a clean clone (run 031)
   * - E6
     - A grade's value given as a parameter could only be set by the bench,
       which may not override one, or by editing the RTL.
     - moderate
     - JULIER_TWO_SYMBOL_CYCLES is a define with the 1.125 GHz value as
       its default, set in each grade's design description (``defines``).
     - bench run starve fails with the other grade's value (run 031)
   * - E7
     - A change that is not metal-only needs cells on free sites and the
       removal of fillers there.
     - minor
     - The block carries no spare cells. The ECO took 60 fillers out under
       its 17 cells and put 4 back beside them; the next implementation
       should carry spare cells in each control unit (run 030).
     - run 030
   * - C14
     - After a sample reset the FFT engine still holds the symbols of the
       cut slot. A question asked in the first cycle of the new receive
       slot is answered as its pilot (row C12), so the old slot's data
       symbol becomes the new slot's pilot and the new pilot is taken as
       data. The counts balance, but the channel estimate of that slot is
       wrong.
     - moderate
     - Open in release 1.1; fixed in release 1.2 (row C14 of the next
       table).
     - none yet (found by reading the RTL in this release's proofs and
       bench)
   * - C15
     - The transmit deadline drops receive symbols that have not started
       their IDFT M/2 + 1,440 cycles before the transmit slot. A symbol
       whose IDFT starts just before the deadline still holds the DFT and
       the demapper, and the transmit pilot misses the slot's start: at 800
       ps with the 1.25 GHz define, bench run backpressure sees the transmit
       slot open with 1,024 zero samples and 4 payload symbols missing
       against RX_DROPS 1. At 1.125 GHz its stall ends after the deadline
       and the run passes, but the same window exists there.
     - serious
     - Open in release 1.1; fixed in release 1.2 (row C15 of the next
       table).
     - ``make eco-function-1250`` fails (``signoff/pending``)

Review of release 1.2
=====================

Release 1.2 fixes C15 and C14, and the design faults D1 to D6 that were
found at the ports of the sources with the C15 and C14 fixes. Its plan was
checked before the work against the cases in rows F1 to F5. Rows B1 to B6
are the bench cases of C15 and C14. R1 is the second functional ECO on the
release 1.1 database, which carried C15 and C14 and was signed off with
``--record`` (run 034) but is not released, and R2 the new implementation
run that replaced it. The rows use the same columns as the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C14
     - After a sample reset the FFT engine still holds the symbols of the
       cut slot, and a question in the new slot's first cycle made the old
       slot's data symbol its pilot (release 1.1).
     - moderate
     - u_fft shows u_slot each receive symbol that its collector starts;
       u_slot counts those not yet asked and, from a sample domain reset,
       answers their questions with a drop counted in RX_DROPS, without
       counting them as the next slot's (baseband specification, section
       3.4; ports and registers, section 5.2). The ECO adds four
       registers.
     - bench run reset_smp (case B6), unit test and proofs
       slot_stale_drop, slot_first_pilot and slot_unasked (run 033); the
       ECO database (run 034)
   * - C15
     - The transmit deadline left no room for a receive IDFT started just
       before it, and the pilot missed the slot's start (release 1.1;
       bench run backpressure at 800 ps).
     - serious
     - The deadline is G symbols less M/2 + 1,440 less D, the receive
       slot's drain time for the M and modulation that the engines hold
       (baseband specification, section 5.2, with the pilot's latest start
       and the stall it absorbs). No minimum gap changes.
     - bench runs backpressure and starve (cases B1 to B5), unit test and
       proof slot_deadline (run 033); ``make eco12-function-1250`` (run
       034) and ``make function-1250`` (run 035)
   * - B1
     - Case (a): the last IDFT start 3 cycles before and after the new
       deadline, at M = 32 with QPSK (run starve) and M = 480 with 64-QAM
       (run backpressure), at 0.8888 and 0.800 ns.
     - serious
     - Checks every receive symbol out or counted and the next transmit
       slot opening with its pilot. The placements after the deadline fail
       on the 1.1 RTL (RX_DROPS rose by 0, 1 expected).
     - run 033
   * - B2
     - Case (b): placements 30 and 100 cycles before the 1.1 deadline, in
       the band that release 1.1 left open.
     - serious
     - Fails on the 1.1 RTL with a zero pilot and 1,024 transmit
       underruns; passes on the patched RTL.
     - run 033
   * - B3
     - Case (c): a receive slot at M = 480 with 64-QAM before a transmit
       slot at M = 32 with QPSK, the new M and modulation written during
       the receive slot.
     - serious
     - The term is the receive slot's (D = 1,435), not the shadow's; fails
       on the 1.1 RTL, passes on the patched RTL. The unit test and a copy
       that takes D from the shadow fail the same way.
     - run 033
   * - B4
     - Case (d): a stall on the last receive symbol 8 cycles shorter and
       longer than the stated M/2 + 67 + k (M/2 + 64 + k at 1.25 GHz).
     - moderate
     - The shorter stall leaves the pilot on time, the longer makes one
       zero pilot and 1,024 underruns. The fault of 1.1 does not reach
       this case.
     - run 033
   * - B5
     - The starve run's deadline case of release 1.1 expected a second
       data symbol after a stall ending 40 cycles before the 1.1 deadline,
       which the new rule drops.
     - moderate
     - Derived again from the new rule, with the stall ending 40 cycles
       before and after the new deadline; it fails on the 1.1 RTL and with
       the other grade's define in both directions.
     - run 033
   * - B6
     - C14 case: a receive slot cut by a sample reset with its last symbol
       in the FFT engine, released so that its question meets the new
       slot's first cycle.
     - moderate
     - The loopback delay and channel are set so that the new slot
       receives a whole earlier transmit slot from its pilot under another
       channel, and restored after it. The new slot's LLRs equal the
       model's; fails on the 1.1 RTL (0 of 2 data symbols equal).
     - run 033
   * - R1
     - The ECO changes an arithmetic term and adds registers, which a
       change of single gates like release 1.1's cannot do.
     - moderate
     - The deadline term's cone is taken from the flow's synthesis of the
       1.2 RTL (106 cells, 20 more from repair of new cells only) and the
       old term's 51 cells are removed and listed; C14 adds 35 gates and
       four scan flops in chains 19 and 20, now 600 flops each. No base
       cell moved or resized.
     - run 034; frozen 8 of 8 with the except list of
       ``signoff/julier_bb_eco_1_2.toml``
   * - F1
     - Pointing the 1.1 target ``eco-function-1250`` at the 1.2 copy would
       hide the fault of 1.1 that it shows.
     - minor
     - It reads 1.1's copy and still fails; its pending row calls it a
       fault of 1.1 that 1.2 closes, and ``eco12-function-1250`` runs the
       1.2 copy.
     - run 034
   * - F2
     - A sweep placed around the 1.1 deadline would miss the new edge, D
       cycles earlier.
     - serious
     - Cases B1 straddle the new deadline, and B2 sits in the band before
       the old one.
     - run 033
   * - F3
     - The bench's loopback delay is a whole number of slots and does not
       fit the C14 release point (about 793 samples at 0.8888 ns, 722 at
       0.800 ns).
     - moderate
     - Case B6 sets the delay for its slot and restores it.
     - run 033
   * - F4
     - The bench time of runs 031 and 032 was measured under -j 4 with
       other checks beside it, so it is no budget for new cases.
     - moderate
     - The 1.1 bench was measured alone (34.6 s) and the new cases kept
       within 1.13 times that; the 1.2 bench was measured alone the same
       way.
     - run 033
   * - F5
     - Taking the drain term from the transmit slot's M and modulation,
       which the copy at the slot end has put in the shadow, gives the
       wrong deadline after a change of M.
     - serious
     - The term uses the engines' copy, held until the receive slot
       drains.
     - case B3, unit test, proof slot_deadline (run 033)
   * - D1
     - A receive slot's pilot found no free FFT memory and was lost (a gap
       below the minimum, with late transmit symbols holding the three
       memories, or a sample reset while the cut slot's symbols held
       them), and the slot's first data symbol was answered as its pilot.
       The next data symbols left ``m_axis`` whole, equalized with it.
     - serious
     - The window controller numbers its slots modulo 4 and marks each
       slot's first symbol, and both travel with the symbol to its
       question. The marked question is the pilot, and a data symbol goes
       on only with its own slot's estimate, so a slot whose pilot is lost
       has its data dropped and counted (baseband specification, section
       3.4; ports and registers, sections 3.2 and 5.2).
     - bench runs lost_pilot_gap and lost_pilot_reset (``make
       bench-faults``), unit test and proof slot_estimate (run 035)
   * - D2
     - A core reset in a receive slot left the window controller in the
       cut slot. It sent the cut slot's start flags into the restarted
       slot, which took them as its own, and refused the restarted slot.
     - serious
     - The window controller ends its slot on the sample domain's view of
       the core reset and takes no slot during it (ports and registers,
       section 5.2).
     - bench run core_reset_receive, sample-path unit case core_reset (run
       035)
   * - D3
     - CTRL.enable 0 copied at the end of a receive slot still let that
       frame's transmit slot run, with payload, because the sample domain
       read its enable only at the end of the second gap.
     - moderate
     - The sample domain reads the enable where the frame enters a
       transmit part as well, and the core cancels the transmit
       preparation. With G = 0 the copy arrives after the transmit slot has
       opened, which then runs with zero samples (ports and registers,
       section 6.4).
     - bench run stop_in_receive, slot sequencer unit test (run 035)
   * - D4
     - A slot or gap of 0 symbols lasted four ``smp_clk`` cycles, so the
       frame was four cycles longer than 1,024 (R + T + 2G) for each
       empty part.
     - moderate
     - The timeline runs every part at its exact length and leaves out an
       empty part. The phase shown to the core takes an empty part's four
       cycles from the start of the next part (baseband specification,
       section 5.1).
     - bench runs empty_receive, empty_transmit and empty_gap, slot
       sequencer unit test (run 035)
   * - D5
     - TX_UNDERRUNS counted transmit symbols not queued by the slot's end
       and prepared results discarded before the IFFT, and a discarded
       zero symbol twice, though none of them was a zero symbol sent.
     - minor
     - A zero symbol counts when it is handed to the IFFT, and nothing
       else does (ports and registers, section 6.2).
     - bench runs underrun_reset, underrun_late and underrun_no_gap, slot
       sequencer unit test (run 035)
   * - D6
     - CFG_COMMIT[1] stayed set after a core reset until the next slot
       end, because the ring domain set the changed flag for as long as
       its view of the reset lasted, past the reload's take.
     - minor
     - The flag and the reload marks are set once, at the rise of that
       view.
     - bench run commit_after_reset, ring unit test (run 035)
   * - R2
     - D1 to D6 change the window controller, the receive FIFO, the FFT
       collector, the slot sequencer and the register file, in three clock
       domains, which an ECO on the 1.2 database could not carry without
       new paths through every unit on the receive side.
     - moderate
     - Release 1.2 is a new implementation run of the 1.0.1 sources with
       the RTL patches of 1.1 and 1.2 and the fixes of D1 to D6, by the
       project's flow from synthesis to GDS, with no change of flow
       setting. The ECO files stay in ``eco/`` and run at b34400f.
     - runs 035 and 037 (the release run, which rebuilt the same DEF and
       netlist and passed sign-off under the release bars)

Review of release 1.3
=====================

Release 1.3 fixes design fault D7, found at the ports of release 1.2 with
sample resets placed inside a transmit slot and in the gap before one. P3
comes from the sign-off mutant check of the mended sources, and R3 is the
new implementation run that carries the fix. The rows use the same columns
as the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D7
     - A transmit symbol that u_slot had handed to the FFT engine when
       ``smp_rst_n`` fell was not discarded. The engine does not see the
       sample domain reset, so a pending hand-over, a transform in its
       passes and a drain went on after the release. A symbol handed over
       and not yet read was read from the DFT memory while the restarted
       slot's receive IDFT owned it, and went out as the next transmit
       slot's first symbol in place of its pilot (M = 160, R = T = 3,
       G = 3). A pilot in its passes at the reset drained 1,024 words
       after the release and held the engine, and the next slot's pilot
       came one symbol period late after 1,024 zero samples (M = 32,
       R = T = 2, G = 2).
     - serious
     - u_slot shows the reset to the FFT engine and drops a symbol in the
       mapper or the DFT, and a result before its hand-over. The engine
       drops a pending hand-over and reports the DFT result read, lets a
       transform in its passes run out and frees its memories without a
       drain, and stops a drain at once. No receive IDFT starts while a
       transmit result waits for the IFFT (ports and registers, section
       5.2). Two registers and one port of each unit are added.
     - fault runs pilot_reset_m160 and pilot_reset_m32 (``make
       bench-faults``), FFT unit test cancel cases, proof slot_deadline
       (run 038)
   * - P3
     - Mutant 16 (bit 1 of the transmit FIFO's write-pointer view on the
       read side stuck at 0) was caught only because a pilot after a
       sample reset came late (run 036). With D7 fixed no bench run read
       the FIFO from nearly empty, where the mutant matters, and it
       survived (25 of 30, run 038).
     - moderate
     - The starve run ends with 12 frames whose last receive symbol is
       stalled on ``m_axis`` around the length that brings the pilot to
       the FIFO just as the slot opens. Each transmit slot must send the
       whole pilot with no FIFO error, or only zeros, each counted in
       FIFO_ERRORS[31:16] (ports and registers, section 4.2). The mutant
       inserts a zero after the pilot's first sample.
     - bench run starve at 0.8888 and 0.800 ns, failing on the mutant at
       both; sign-off mutant check (run 039)
   * - R3
     - D7 changes the slot sequencer, the FFT engine and its drain, in
       the core domain, and adds a port between them.
     - moderate
     - Release 1.3 is a new implementation run of the 1.2 sources with
       the D7 fix, by the project's flow from synthesis to GDS, with no
       change of flow setting, as R2 did for release 1.2. Nothing of 1.2's
       layout is reused, so no ECO script is added.
     - runs 038 and 039
