.. ============================================================================
.. release_1_1.rst  Julier-BB release 1.1
.. ============================================================================

=================================
Julier-BB release 1.1
=================================

Release 1.1 is the 1.0.1 block with design fault C12 fixed by a functional
ECO on its routed database, and with the bench cases that the 1.25 GHz
grade will be held to. The 1.0.1 sources stay as they were: make rebuilds
the 1.0.1 database from them, byte for byte, and then makes the change as a
scripted stage on that database, from an RTL patch, a bench patch and a
test patch applied to a copy. The ECO database has its own sign-off
configuration, with the same locked limits and a frozen base. No built
file is committed: the netlists, GDS, parasitics, models and databases are
rebuilt by make from the committed sources (section 8), and the figures
below name the runs that made them.

1. Naming
=========

Release 1.1 is named by two commits. Its sources are those of commit
13bb98804b88910eee34ecf0d6fee7fe8d54b58e (13bb988): the 1.0.1 sources
unchanged, and beside them the ECO's make file, patches, design
descriptions and base checksums (``eco/``), its layout, path and picture
scripts (``flow/eco_c12.tcl``, ``flow/eco_c12_paths.tcl``,
``flow/eco_picture.py``), its sign-off configuration
(``signoff/julier_bb_eco.toml``), its recorded sign-off figures
(``runs/signoff.csv``) and its views manifest
(``doc/views_manifest_1_1.tsv``). The release run and the release views
(sections 5 and 6) were built from a clean clone of that commit. Its
documents are those of commit f3894f5683e546b2abb9edd8da9e7a7ea757868f
(f3894f5), which adds this document after the one that adds the release
run's record; the next commit writes that name here and in the README and
adds a clause to section 2.
The commits from 13bb988 to the documents' commit change only documents,
run records and the README; no RTL, patch, bench, model, constraint, flow
script, tool invocation or sign-off file differs, so a checkout of either
commit rebuilds the same block. No document depends on a tag.

2. Changes since release 1.0.1
==============================

Release 1.0.1 is sources af9a7b9 and documents 61207a5 (*Julier-BB release
1.0.1*). Its RTL, bench, tests, constraints, design description, layout
flow and sign-off configuration are unchanged in 1.1 (section 3), and the
ECO's files stand beside them. The
changes, with the rows of *Julier-BB design review* (sections "Hand-off
review of release 1.0" and "Review of release 1.1") and the runs that show
them:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - change
     - review row
     - shown by
   * - Design fault C12 fixed: u_slot answers a pass-five question asked in
       the first cycle of a receive slot as that slot's first, so that
       every receive symbol is transformed or dropped and counted
       (*Julier-BB baseband specification*, section 3.4)
     - C12
     - ``make eco-proofs`` (slot_every_question proved without a bound,
       failing on the 1.0.1 sequencer; fft_answered proved again), the unit
       test slot_tb and the bench run reset_smp, both failing on the 1.0.1
       RTL (runs 030 and 031, and the release run)
   * - C13: the first snapshot after a sample reset with R = 0 and G = 0
       reads underruns that happened after the release; *Julier-BB ports
       and registers*, sections 5.2 and 6.5, corrected; no RTL change
     - C13
     - bench run starve (21 underruns in that snapshot)
   * - G4: the gap term of the transmit deadline set per grade by the
       define JULIER_TWO_SYMBOL_CYCLES in the grade's design description,
       the 1.125 GHz value as its default; every figure counted in core
       cycles of the symbol listed at both grades (*Julier-BB baseband
       specification*, section 3.1)
     - G4, E6
     - bench run starve times the deadline at 0.8888 and 0.800 ns and fails
       with the other grade's value; equiv of the ECO netlist against the
       patched RTL resynthesized at the default
   * - Port-level bench cases for mutant survivors 19 and 101
     - P1
     - the sign-off mutant check catches both (27 of 30, 19 of 20)
   * - The gate-level reset bench holds each reset 40 ns
     - P2
     - ``make eco-gatesim`` at 888.8 and 800 ps
   * - The ECO: 17 cells on free sites of the routed 1.0.1 block, no base
       cell moved or resized, 40 nets routed again
     - E1 to E7
     - runs 030, 031 and the release run (sections 4 and 5)

3. The 1.0.1 base
=================

``make`` rebuilds the 1.0.1 routed database from the unchanged sources and
stops unless its DEF and netlist have run 022's SHA-256 (be2e9f78868dd9cf...
and f84e9f4a5a494666..., ``eco/base.sha256``). ``make eco-base-sources``
compares the base's 76 source paths with commit af9a7b9 by ``git diff``:
every file that a stage of the flow lists as its input (``flow/flow.mk`` and
``tools/tools.mk`` among them), ``rtl/``, ``tb/``, ``tests/``,
``constraints/``, ``design.json``, and ``signoff/julier_bb.toml`` with its
includes. The release run found no difference (section 5); against release
1.0's commit 89568a0 the same target fails, on 32 files. The Makefile
gained only the include of ``eco/eco.mk`` and the recipe lines that call
it, and ``runs/signoff.csv`` gained the ECO's rows with the 1.0.1 block's
rows unchanged.

Because that diff is empty, the 1.0.1 block's release run 029 stands for
the base of release 1.1, and the release run of 1.1 signed off the ECO's
configuration alone (``SIGNOFF_BLOCKS=julier_bb_eco``). ``make signoff``
without that variable runs both configurations.

4. The ECO
==========

The fix changes a register's next state only in a cycle where
``receive_begin`` is high: the released logic there clears ``rx_count`` and
ignores ``fft_rx_ask``. The scripted stage ``flow/eco_c12.tcl`` loads the
routed 1.0.1 database, finds the cells and nets that it joins by query, and
gives each changed register the fixed RTL's next state for that cycle
through one cell at its data input, leaving the released logic and its
timing alone:

.. code-block:: text

   RTL expression                                     cells
   receive_begin = in_receive && !was_receive,        AND2x4, INVx1, INVx1
     its inverse, fft_rx_ask inverted
   question = receive_begin && fft_rx_ask             AND2x2
   rx_count[0], fft_rx_pilot, fft_rx_go <= 1          OR2x2 x 3
   eq_pilot_pending <= old | (question &&             AO21x1
     !eq_pilot_pending)
   cfg_tx_symbols != 0                                AND4x1 x 2, AND2x2
   rx_yield_drop = rx_equalized && tx_armed &&        OR5x1 (inverted)
     deadline_reached && gap_settled[2] && that
   fft_rx_lost + rx_yield_drop, two bits              NOR2x1, AND2x2, NOR2x1
   rx_drop_seen[1:0] <= receive_begin ? sum : old     AO22x1 x 2

Each cell went on the nearest free sites to the cells that it connects,
0.02 to 0.41 um from that point, with every base cell fixed. 60 fillers
came out under the new cells and 4 went back beside them; no decap was
touched. The wires of the 40 nets on the new cells were destroyed and
routed again by incremental global and detailed routing, with 0 router
violations. The stage stops if a base cell moved or changed its master; no
timing repair was needed. The fix adds no register, so no scan chain and
no part of the clock tree changes.

The frozen figures of the ECO (sign-off ``frozen`` and ``goals``):

=================== ============ ==========
figure              goal         release run
=================== ============ ==========
cells_added         at most 50   17
cells_removed       at most 70   0
cells_resized       (none)       0
cells_moved         0            0
nets_rerouted       at most 60   40
=================== ============ ==========

The goals were set from the ECO's estimate before its layout (17 cells, up
to four fillers under each, 17 new nets and 23 base nets with a new pin).
Fillers are not counted as cells. ``[frozen]`` keeps logic, clock tree,
placement, pins, pin order, outline and ports of ``build/flow/final.def``,
and ``except`` names the six registers whose next state the fix changes:
``u_slot.rx_count[0]``, ``fft_rx_pilot``, ``fft_rx_go``,
``eq_pilot_pending``, ``rx_drop_seen[0]`` and ``rx_drop_seen[1]``.

The change could not be metal-only: the 1.0.1 block carries no spare
cells. The next implementation should carry spare cells beside each of
seven control units (the slot sequencers of both domains, the FFT and DFT
engines' control, the register file, the converter interface and the
window control), placed after global placement with their inputs tied and
kept by dont_touch: in each group four INVx1, four AND2x2, four OR2x2, two
NAND2x1, two NOR2x1, two AO21x1, two AO22x1, one AND4x1 and one OR4x1, 22
cells, 154 in all (0.13% of the logic cells), and two free scan flops in
each domain's chains. This fix needed 17 cells of these kinds (run 030).

The layout picture ``runs/layout_eco.png`` (``make eco-picture``) shows the
17 cells over the base's cells and fillers, with the wires of the 40 nets.

5. Release sign-off run
=======================

Run 032 is the release run. In a clean clone of 13bb988 with an empty
build folder, alone on the machine, ``make signoff
SIGNOFF_BLOCKS=julier_bb_eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` on
2026-12-25 rebuilt the 1.0.1 block from its sources in 16 min 35 s, found
its DEF and netlist equal to run 022's (``eco/base.sha256``), ran the ECO
stage, finish and GDS on that database, made and synthesized the patched
copy, ran ``signoff run signoff/julier_bb_eco.toml -j 4 --release`` from
04:05 to 06:17 (2 h 12 min), and then the ECO's project checks; make ended
with exit 0 at 06:45. The ECO's DEF is byte for byte that of runs 030 and
031. ``signoff/pending`` held the one project row ``eco-function-1250``,
which names no check of the sign-off command. The verdict:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 765 s
           note: logic: frozen.except allows 6 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Every check that applies passed: lock, size, structure, design, grid,
bench, equiv, crossings, placement, frozen, coverage, lvs, parasitics,
electrical, macros, slack, corners, power, rtl, ir, routing, constrained,
exceptions, clocks, sdc, gatesim, drc, mutants, goals and record. The
record check found the ECO's 15 figures of ``runs/signoff.csv``, written by
run 031, equal to this run's, so the record was not renewed. The bench,
with the patched copy's cases, ran at ``core_clk`` 0.8888 ns with the
1.125 GHz design description (``eco/design_1125.json``).

The figures of release 1.1 (estimate where a path or cell belongs to an
SRAM), beside release 1.0.1's:

====================================== ================== ==================
figure                                 1.0.1 (run 029)    1.1 (run 032)
====================================== ================== ==================
setup slack at SS, func                +41.2 ps           +41.2 ps
setup slack at SS, capture             +39.2 ps           +39.6 ps
setup slack at SS, shift               +437.1 ps          +437.1 ps
hold slack at FF, every mode           +13.3 ps           +13.3 ps
setup / hold through the ECO's cells   (none)             +118.3 / +52.8 ps
static drop                            2.38% (16.7 mV)    2.38% (16.7 mV)
power, functional workload at TT       101.2 mW           101.2 mW
DRC, judged markers                    0 on 114 windows   0 on 114 windows
router violations                      0                  0
coverage, lines / branches             98.9% / 98.2%      98.96% / 98.21%
mutants (bars 85%, 70%)                26 of 30, 18 of 20 27 of 30, 19 of 20
mutant survivors                       11 13 19 20 90 101 11 13 20 90
bench                                  12 of 12 runs      12 of 12 runs
gate simulation (sign-off)             24 of 24           24 of 24
synthesized cells (files.synth)        105,643            105,319
placed logic cells                     114,568            114,585
wire length                            689,342 um         689,451 um
die area                               52,986.8 um2       52,986.8 um2
insertion delay, core_clk func / capt  275.9 / 303.1 ps   275.9 / 303.1 ps
insertion delay, smp_clk func / capt   224.7 / 259.6 ps   224.7 / 259.6 ps
skew, core_clk / smp_clk               16.3 / 11.1 ps     16.3 / 11.1 ps
SLVT share                             0.59%              0.59%
utilization (notched core)             55.88%             55.88%
scan chains                            40, longest 599    40, longest 599
====================================== ================== ==================

The synthesized count is that of each configuration's ``files.synth``: the
1.0.1 netlist, and the patched RTL resynthesized, which is the reference
of the ECO's equivalence checks and not a layout input. Insertion delay,
skew, SLVT share, utilization and chains are ``eco-check-routed``'s. The
ECO's project checks all passed: ``eco-base-sources`` (76 paths equal to
af9a7b9), ``eco-check-routed``, ``eco-paths`` (0 misses in the six
sessions of one mode and corner each, and the slack through the new
cells), ``check-faults``, ``eco-gatesim`` and ``eco-gatesim-faults`` at
888.8 and 800 ps, ``eco-unit`` and ``eco-proofs``. The record of the run,
with every check's figures, is ``runs/032-release-1.1.rst``. Memory in use
peaked at 28.5 GB of 47 GB.

6. Views
========

``make eco-views-check`` ran in the same checkout after the release run
(run 032, 7 min). It proved the ECO's ``final.v`` equal to the patched RTL
(EQUIVALENT, exit 0, with ``scan_en`` and ``test_mode`` held at 0), built
the 21 views into ``build/eco/views/`` and found each equal, byte for byte,
to the committed manifest ``doc/views_manifest_1_1.tsv`` (generated by
``flow/views_check.py``, ``make eco-views-manifest``, in run 030), with no
other file. The manifest of release 1.1 (SHA-256 shortened here to 16
digits):

.. code-block:: text

   file                                   corner  mode     bytes      sha256
   julier_bb.gds                          -       -        177762118  9264af5249e6915f
   julier_bb.lef                          -       -            62858  6040b3bd54882cf2
   julier_bb.v                            -       -         15168134  3cea30bcfdbf0eb5
   julier_bb.pg.v                         -       -         18742166  c20089dcea2244b2
   julier_bb.spef                         ss ff   -        122072239  240c7a0b22d72b34
   julier_bb_func_ss.lib                  ss      func        831827  af9abecfa144fdb1
   julier_bb_func_ff.lib                  ff      func        826474  f1a5bf34f1b765c3
   julier_bb_capture_ss.lib               ss      capture     845708  ea2d0646a0e3ea27
   julier_bb_capture_ff.lib               ff      capture     834392  9ffe13c60c8b6599
   func.sdc                               -       func          7775  cc9a90451a2a8ab5
   shift.sdc                              -       shift         3604  d2cd5593761c2dc8
   capture.sdc                            -       capture       8181  79be8ad267d13394
   reports/capture_core_clk_setup_ss.rpt  ss      capture       8370  77ff33f267114499
   reports/capture_core_clk_hold_ss.rpt   ss      capture       7035  5a94624d4f339d74
   reports/capture_core_clk_hold_ff.rpt   ff      capture       7087  967f5cb2eb890579
   reports/capture_smp_clk_setup_ss.rpt   ss      capture       8062  8b1f00efd53e3b25
   reports/capture_smp_clk_hold_ss.rpt    ss      capture       6795  aeb99641b8a43ed7
   reports/capture_smp_clk_hold_ff.rpt    ff      capture       6823  5685d71c5dc56e45
   reports/capture_ss.rpt                 ss      capture        899  44593bdb8b656606
   reports/capture_ff.rpt                 ff      capture        565  4a43afbd4b83ad0b
   reports/scan_enable_ss.rpt             ss      capture       7088  a708c1464942037f

Against release 1.0.1's manifest, the GDS, both netlists, the SPEF, the
four timing models and the capture and scan-enable reports differ, because
the database holds the 17 new cells; the abstract and the three SDC files
are the same. Each timing model was written in a session that loaded only
its own corner, so the FF model carries FF delays.

7. Sign-off runs of release 1.1
===============================

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what
     - verdict
   * - 029
     - release run of the 1.0.1 block (sources af9a7b9), the base of 1.1
     - SIGNOFF PASS julier_bb under the release bars
   * - 030
     - the ECO stage, its equivalence, trial frozen check and views
     - final.v proved equivalent; frozen logic named exactly the six registers
       that are now excepted
   * - 031
     - sign-off of the ECO with ``--record`` (sources 346e285)
     - SIGNOFF PASS julier_bb_eco, 29 passed
   * - 032
     - release run of the ECO (sources 13bb988, clean clone)
     - SIGNOFF PASS julier_bb_eco under the release bars, 30 passed

8. How to rebuild
=================

From a clone of the repository, with the tools named in the README (the
``signoff`` command, OpenROAD, Verilator, Python 3 with NumPy, KLayout's
Python module, ImageMagick, ``patch``, and those of ``tools/README.rst``)
and the ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, each
release is checked out by the commit of its sources.

Release 1.1:

.. code-block:: text

   git checkout 13bb98804b88910eee34ecf0d6fee7fe8d54b58e
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release SIGNOFF_BLOCKS=julier_bb_eco
   make eco-views-check        # views against doc/views_manifest_1_1.tsv

The first command is that of run 032: it signs off the ECO alone. Without
``SIGNOFF_BLOCKS`` it signs off both configurations, the 1.0.1 block's
first.

``make signoff`` first rebuilds the 1.0.1 block (synthesis to GDS) and
checks its DEF and netlist against ``eco/base.sha256``; ``SIGNOFF_BLOCKS``
chooses the configurations that it signs off (``julier_bb``,
``julier_bb_eco`` or both, the default). For the ECO it makes the patched
copy in ``build/eco/source``, synthesizes it, runs the ECO stage on
``build/flow/final.odb`` and the finish and GDS steps into ``build/eco/``,
runs ``signoff run signoff/julier_bb_eco.toml`` and then the ECO's project
checks (``eco-base-sources``, ``eco-check-routed``, ``eco-paths``,
``check-faults``, ``eco-gatesim``, ``eco-gatesim-faults``, ``eco-unit``,
``eco-proofs``); it exits non-zero if any part fails. ``make eco`` builds
the ECO database alone, and ``make eco-views-check`` builds the views of
the ECO database into ``build/eco/views/`` and fails on any file whose
size or SHA-256 differs from ``doc/views_manifest_1_1.tsv``.

Release 1.0.1, from the same repository:

.. code-block:: text

   git checkout af9a7b90e94df7a1f5e5781122f8dce6511f622e
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
   make views-check                                         # views against doc/views_manifest.tsv

At commit 13bb988 the same 1.0.1 block is built by ``make gds`` and
signed off by ``make signoff SIGNOFF_BLOCKS=julier_bb``, with the views of
``make views-check``. Every stage pins its thread count, so a rebuild gives
the same DEF and netlist, byte for byte. ``make -j3 ci`` is the test
command (README, section Test command).

9. Open items
=============

``signoff/pending`` holds one row, a project check that the sign-off
command does not run: ``eco-function-1250``. What the release leaves
open, or rests on an estimate, is in the README (section Closed and open)
and in *Julier-BB integration notes*, section 9; in short:

- Review row C15, serious, and the reason that the 1.25 GHz grade cannot
  pass its bench with the RTL of this release: the transmit deadline drops
  receive symbols that have not started their IDFT M/2 + 1,440 cycles
  before the transmit slot, but a symbol whose IDFT starts just before it
  still holds the DFT and the demapper, and the transmit pilot misses the
  slot's start. At 800 ps with the 1.25 GHz define, the bench run
  backpressure sees the transmit slot open with 1,024 zero samples, and 4
  payload symbols missing against RX_DROPS 1. ``make eco-function-1250``
  fails on it and stands in ``signoff/pending``, so the whole bench at
  0.800 ns does not pass. At 1.125 GHz that run's stall ends after the
  deadline and the run passes, but the same window exists there. The fix
  is an RTL change in u_slot, which would need another ECO.
- Review row C14, moderate: after a sample reset the FFT engine still holds
  the cut slot's symbols, and a question in the first cycle of the new
  receive slot makes the old slot's data symbol its pilot. The counts
  balance, but the slot's channel estimate is wrong. Open, an RTL change.
- Mutant survivors within both bars: 11, 13, 20 and 90, each answered
  outside the sign-off bench (README).
- The bench's C12 case places its 49 sample resets in a window that a probe
  of the design's inside located once; the probe copy was not kept, the
  committed bench reads only the ports, and the window has about 11 core
  cycles of margin on each side.
- For the 1.25 GHz grade besides C15: the 1.0 database misses setup at 800
  ps (run 023), and the grade has no locked limits, so it cannot be signed
  off yet.
- Release 1.0.1's other open items stand (*Julier-BB release 1.0.1*,
  section 6), except C12, C13, the port-level cases of survivors 19 and 101
  and the 20 ns gate-level resets, which this release closes: timing,
  power and drop on SRAM paths are estimates, the SRAMs are black boxes in
  the GDS, DRC and LVS, the sign-off DRC judges a sample of windows, the
  drop is static, and the integration limits of the correlator, the cut
  pilot, the UW_DATA write in a core reset and the abstract's notch.
