.. ============================================================================
.. 035-release-1.2-new-implementation.rst  Release 1.2 laid out anew
.. ============================================================================

Run 035: release 1.2, six design faults mended and the block laid out anew
==========================================================================

Six design faults were found at the ports of the release 1.2 sources (the
1.0.1 RTL with the patches of releases 1.1 and 1.2), review rows D1 to D6.
Their fixes change the window controller, the receive FIFO, the FFT
collector, the slot sequencer, the sample-domain timeline and the register
file, in three clock domains, so they were not made as a third ECO. The
patches of 1.1 and 1.2 were taken into ``rtl/``, ``tb/`` and ``tests/``
(98374fd), the faults mended (b02784f), and the block laid out again by the
project's flow with no change of flow setting. The runs below were made on
2026-12-25.

The mends
---------

.. code-block:: text

   D1  lost pilot          slot number (2 bits) and first mark with each start flag, FIFO 40 -> 43 bits;
                           pilot = marked question; data only with its own slot's estimate
   D2  core reset          window controller ends its slot on the sample domain's view of the core reset
   D3  disable at rx end   enable read where the frame enters a transmit part; core cancels preparation
   D4  empty parts         exact part lengths; an empty part shown 4 cycles taken from the next part
   D5  TX_UNDERRUNS        a zero symbol counted when handed to the IFFT, nothing else
   D6  CFG_COMMIT[1]       changed flag and reload marks set at the rise of the ring's core-reset view

The first layout showed that a frame of a transmit slot alone (R = 0,
G = 0) no longer has a cycle between its slots. The bench's loopback
monitor counted slots by the rise of ``cnv_tx_en`` and waited for ever in
the starve run. It now also counts a slot that follows the previous one
without a gap. The first form of the shown phase compared its code with
the timeline's, which stays equal when the frame has one part, and was
replaced by a count of the steps that the shown phase is behind.

Port-level cases
----------------

Eleven runs in ``tb/fault_runs.txt`` (``make bench-faults``), each placed
from slot starts seen at ``cnv_tx_en`` and from the specification, fail on
98374fd at 0.8888 ns and at 0.800 ns with the 1.25 GHz define, each with
its fault's own message, and pass on the mended sources at both:

.. code-block:: text

   run                  fault  on 98374fd (0.8888 ns)                                    mended
   lost_pilot_gap       D1     data symbol "not equalized with its own slot's pilot"     PASS, slots 2 to 10 dropped whole (RX_DROPS +4 each)
   lost_pilot_reset     D1     two wrong symbols after each of 6 resets                  PASS, restarted slot dropped whole (RX_DROPS +6)
   core_reset_receive   D2     wrong symbols; 357 ns reset: 0 out and 0 counted          PASS
   stop_in_receive      D3     1 transmit slot after the stop, payload taken             PASS
   empty_receive        D4     transmit slots 6,148 samples apart, frame 6,144           PASS
   empty_transmit       D4     receive slots 6,147.9 samples apart                       PASS
   empty_gap            D4     4,104 samples apart, frame 4,096                          PASS
   underrun_reset       D5     TX_UNDERRUNS 2 with payload buffered                      PASS
   underrun_late        D5     TX_UNDERRUNS 1, 2, 4                                      PASS
   underrun_no_gap      D5     TX_UNDERRUNS 3                                            PASS
   commit_after_reset   D6     CFG_COMMIT 0x0000_0002 forty ring cycles after release    PASS
   total                       9.1 s at 0.8888 ns, 12.1 s at 0.800 ns (mended)

The twelve sign-off runs pass at both grades (18.5 s and 24.3 s alone).
``make unit`` passes in 6 min 7 s and ``make proofs`` in 1 min 6 s, with
new checks and the proof ``slot_estimate``. Each new unit check failed on
the old module or a faulty copy; the four-cycle hold of the shown phase,
which the old module met too, fails only on a copy without the hold.

Layout
------

``make gds`` from an empty build folder took 11 min 22 s, and a second build
in a clean clone (below) gave the same DEF and netlist byte for byte
(SHA-256 122fa2e633546d94... and a6d337b926692530...).

.. code-block:: text

   stage          core_clk setup   smp_clk setup   hold (worst)
   place          +33.2 ps         +172.1 ps       +4.1 ps
   cts            +34.1 ps         +115.6 ps       +10.0 ps
   global route   +32.6 ps         +123.1 ps       +15.0 ps
   route          +36.6 ps         +130.3 ps       +12.1 ps
   eco            +36.5 ps         +130.3 ps       +13.4 ps

   global route overflow 0 after repair; detailed route 0 violations; 0 antenna violations
   synthesis 106,787 cells (105,643 in 1.0.1); placed logic cells 115,451; start 54.26%
   scan 40 chains, 23,374 flops, longest 599 (core_clk 17,370 in 29 chains, limit 17,400)
   clocks core_clk 265.1 / 299.7 ps insertion func / capture, skew 15.1 ps; smp_clk 221.4 / 248.1 ps, 8.5 ps

``check-routed``, ``check-faults``, ``gatesim`` and ``gatesim-faults`` pass
on it. ``doc/scan_chains.rst`` and ``runs/layout_units.png`` are written
from it, and ``make views-manifest`` wrote ``doc/views_manifest.tsv`` (21
files, the netlist proved equal to the RTL).

Sign-off with --record
----------------------

A clean clone of b02784f beside the project's folder, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` from
21:07 to 22:40 (1 h 32 min, of which 11 min for the layout; the largest
process held 14.8 GB). Beside it ran the fault cases, ``make function-1250`` and
editing, so it is no release run and its times are not those of the block
alone.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  grid         7 of 7 items passed, 294 s
   FAIL  crossings    13 of 15 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 517 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  bench        18 of 18 items passed, 942 s
   PASS  macros       15 of 15 items passed, 1689 s
   PASS  rtl          7 of 7 items passed, 1785 s
   PASS  parasitics   3 of 3 items passed, 1838 s
   PASS  electrical   19 of 19 items passed, 1838 s
   PASS  slack        66 of 66 items passed, 1845 s
   PASS  corners      14 of 14 items passed, 1845 s
   PASS  power        6 of 6 items passed, 2067 s
   PASS  ir           2 of 2 items passed, 2770 s
   PASS  routing      6 of 6 items passed, 3260 s
   PASS  exceptions   3 of 3 items passed, 3539 s
   PASS  constrained  26 of 26 items passed, 3539 s
   PASS  clocks       27 of 27 items passed, 3540 s
   PASS  sdc          32 of 32 items passed, 3540 s
   PASS  gatesim      24 of 24 items passed, 3720 s
   PASS  drc          3 of 3 items passed, 4290 s
   FAIL  mutants      1 of 2 items passed, 4576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL julier_bb (not signed off): 26 passed; failed: mutants, crossings

The crossing check found 48 crossings from the receive FIFO's storage into
the collector's new ``allocate_first`` and ``allocate_slot`` without an
entry. They are the same qualified FIFO word as the start flag beside
them, and joined its entry in ``signoff/crossings.toml`` (7525137). ``signoff
run --only crossings`` on the same clone then passed, 15 of 15.

The mutant check drew a new set from the mended RTL and caught 25 of 30
(83.3%, bar 85%) and 19 of 20 in control:

.. code-block:: text

   survivor 10 (all)      rtl/fft_engine.sv:430  u_fft.symbol_m[5] stuck at 1
   survivor 12 (all)      rtl/cnv_if.sv:107      u_cnv.tx_quiet stuck at 0
   survivor 16 (all)      rtl/lib/sync_2ff.sv:24 u_fifo_tx.u_wr_gray_sync.sync_stage1[1] stuck at 0
   survivor 19 (all)      rtl/slot_seq_smp.sv:154 shadow_gap[2] stuck at 0 in u_slot_smp.shown_empty
   survivor 20 (all)      rtl/lib/sram_256x64.sv:35 u_eq.u_sram.bypass_q[1] inverted (test mode)
   survivor 90 (control)  rtl/fft_engine.sv:478  'asking && (rx_go || rx_drop)' stuck at 1

``make function-1250`` (bench, coverage and mutants at 0.800 ns with the
1.25 GHz define, 5 min 49 s) passed: bench 18 of 18, mutants 26 of 30 and
19 of 20 with the same survivors except 16, which the reset_smp run
catches there. Every legal M has bit 5 set, so 10 may be equivalent in
every reachable state. 12 and 19 may be too: the timeline now stops on the
sample domain's view of a core reset no later than the transmit FIFO's
reset view, and the shown phase is never behind the timeline in the first
cycles of a gap of symbols. None of these is proved yet, and the miss
stands in ``signoff/pending``.

The record check wrote the 15 figures of ``runs/signoff.csv`` for
julier_bb (rows of julier_bb_eco and julier_bb_eco_1_2 unchanged):

.. code-block:: text

   figure               1.0.1 (run 029)   1.2 (this run)
   synth_cells          105,643           106,779
   cell_area_um2        18,106.9          18,251.2
   wire_length_um       689,342           691,133
   setup_slack_ns       0.03922           0.041152
   hold_slack_ns        0.013329          0.008547   (shift at FF)
   power_mw             101.212           101.284
   timed_endpoints      142,704           143,184
   excepted_endpoints   8,696             8,730

Setup at SS is +42.2 ps func, +41.2 ps capture and +477.4 ps shift; hold at
FF +13.3 ps func and capture and +8.5 ps shift (estimates on SRAM paths).
Drop 2.38%, coverage 98.94% of lines and 98.20% of branches, bench 20.4 s
of simulation for its twelve runs, 0 DRC violations with 78,250 stock
markers. After the command, ``check-routed``, ``check-faults``,
``gatesim`` and ``gatesim-faults`` passed (0 faults not caught).

Not run here: a release run, ``make views-check`` against the new
manifest on a clean clone, and the gate-level simulations at 800 ps.
