.. ============================================================================
.. release_1_2.rst  Julier-BB release 1.2
.. ============================================================================

=================================
Julier-BB release 1.2
=================================

Release 1.2 is a new implementation of the block. Its RTL is the 1.0.1
RTL with the fixes of design faults C12 (release 1.1), C14 and C15, and
D1 to D6, and the flow lays it out from synthesis to GDS with the settings
of release 1.0.1. It replaces release 1.1, whose C12 fix was a functional
ECO on the routed 1.0.1 database: the fixes of D1 to D6 change units in
three clock domains, which an ECO could not carry (*Julier-BB design
review*, row R2). No built file is committed: the netlists, GDS,
parasitics, models and databases are rebuilt by make from the committed
sources (section 7), and the figures below name the runs that made them.

1. Naming
=========

Release 1.2 is named by two commits. Its sources are those of commit
c32a201888a819535bd7d3d83aa07811afa1a428 (c32a201): the RTL, the bench
with its sign-off runs and fault runs, the unit tests and proofs, the
bit-accurate model, the constraints of the three modes and of both grades,
the layout flow, the project's own checks, and the sign-off configuration
with the locked limits. The release run and the release views (sections 4
and 5) were built from a clean clone of that commit. Its documents are
those of commit f94cd172c94c7a07b64d07569a0b3f74f4dfccf2 (f94cd17), which
adds this document after the one that adds the release run's record; the
next commit writes that name here and in the README. The commits from
c32a201 to f94cd17 change only documents, run records and the README; no
RTL, bench, model, constraint, flow script, tool invocation or sign-off
file differs, so a checkout of either commit rebuilds the same block. No
document depends on a tag.

2. Changes since release 1.1
============================

Release 1.1 is sources 13bb988 and documents f3894f5 (*Julier-BB release
1.1*). The RTL, bench and tests of 1.2 are the 1.0.1 sources with the RTL,
bench and test patches of 1.1 and of the unreleased second ECO taken into
``rtl/``, ``tb/`` and ``tests/`` (98374fd), and the fixes of D1 to D6 made
there (b02784f). The constraints, the floorplan and every layout setting
are those of 1.0.1. The changes, with the rows of *Julier-BB design
review* (sections "Review of release 1.1" and "Review of release 1.2") and
the runs that show them:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - change
     - review row
     - shown by
   * - C12 fixed in the RTL, as release 1.1's ECO fixed it: u_slot answers
       a pass-five question asked in a receive slot's first cycle
     - C12
     - ``make proofs`` (slot_every_question), bench run reset_smp
   * - C15 fixed: the transmit deadline is G symbols less M/2 + 1,440 less
       the receive slot's drain time D (*Julier-BB baseband
       specification*, section 5.2)
     - C15, B1 to B5, F2, F5
     - bench runs backpressure and starve at 0.8888 and 0.800 ns, unit
       test and proof slot_deadline (run 033), ``make function-1250``
       (runs 035, 036 and 037)
   * - C14 fixed: symbols of a slot cut by a sample reset are dropped and
       counted, never taken into the next slot
     - C14, B6, F3
     - bench run reset_smp, unit tests and proofs slot_stale_drop,
       slot_first_pilot and slot_unasked (run 033)
   * - D1 fixed: each slot numbered modulo 4 with its first symbol marked
       through the receive FIFO (40 to 43 bits); a data symbol goes on
       only with its own slot's estimate, so a slot whose pilot is lost
       has its data dropped whole and counted
     - D1
     - fault runs lost_pilot_gap and lost_pilot_reset, unit test and proof
       slot_estimate (run 035)
   * - D2 fixed: the window controller ends its slot on the sample
       domain's view of a core reset
     - D2
     - fault run core_reset_receive (run 035)
   * - D3 fixed: the enable is read where a frame enters a transmit part,
       and the core cancels the transmit preparation
     - D3
     - fault run stop_in_receive (run 035)
   * - D4 fixed: every part runs at its exact length; an empty part is
       shown to the core for four cycles taken from the next part
     - D4
     - fault runs empty_receive, empty_transmit and empty_gap (run 035)
   * - D5 fixed: TX_UNDERRUNS counts a zero symbol when it is handed to the
       IFFT, and nothing else
     - D5
     - fault runs underrun_reset, underrun_late and underrun_no_gap (run
       035)
   * - D6 fixed: CFG_COMMIT[1] and the reload marks are set once, at the
       rise of the ring domain's view of a core reset
     - D6
     - fault run commit_after_reset (run 035)
   * - Eleven port-level fault runs (``tb/fault_runs.txt``, ``make
       bench-faults``, in CI at both grades), each failing on 98374fd with
       its own fault's message
     - D1 to D6
     - run 035
   * - The reset_smp run checks that a transmit slot cut by a sample reset
       sends no all-zero pilot
     - (mutant 16)
     - run 036: the sign-off mutant check catches mutant 16
   * - Six statements at the ports and registers (*Julier-BB ports and
       registers*, sections 2.1, 2.2 and 6.2; *Julier-BB baseband
       specification*, section 4.6), and the rules of D1 to D6
       (baseband specification, sections 3.4, 5.1; ports and registers,
       sections 3.2, 5.2, 6.2, 6.4)
     - D1 to D6
     - documents only
   * - A new implementation: synthesis to GDS by the project's flow with no
       setting changed, the crossing entry of the receive FIFO widened to
       the collector's two new registers
     - R2
     - runs 035 and 037 (sections 3 and 4)

The ECO scripts, patches and sign-off configurations of 1.1 and of the
second ECO (``eco/``, ``eco/1_2/``, ``flow/eco_c12*.tcl``,
``flow/eco_1_2*``, ``signoff/julier_bb_eco*.toml``) stay in the tree,
outside make and CI; they run at commit b34400f. The second ECO carried
C14 and C15 on the release 1.1 database and was signed off with
``--record`` in two parts (run 034), but was never released: D1 to D6
were found in its sources before its release run. Its manifest
``doc/views_manifest_1_2.tsv`` describes that ECO database, not this
release's.

3. Implementation
=================

``make gds`` lays the block out from the committed sources with the flow
of release 1.0.1: the same floorplan, outline, pin map, power grid, clock
tree settings, utilization target, Vt choice and repair settings. The
layout took 11 min 22 s in the release run and gave the DEF and netlist
of run 035 byte for byte (SHA-256 122fa2e633546d94... and
a6d337b926692530...). The stages of run 035:

.. code-block:: text

   stage          core_clk setup   smp_clk setup   hold (worst)
   place          +33.2 ps         +172.1 ps       +4.1 ps
   cts            +34.1 ps         +115.6 ps       +10.0 ps
   global route   +32.6 ps         +123.1 ps       +15.0 ps
   route          +36.6 ps         +130.3 ps       +12.1 ps
   eco            +36.5 ps         +130.3 ps       +13.4 ps

   global route overflow 0 after repair; detailed route 0 violations

The flow's scripted timing ECO stage on the routed database
(``flow/eco.tcl``) repairs timing on extracted wires; it is part of every
build and makes no functional change.
The pin map and scan chain tables of *Julier-BB integration notes*
(``doc/pins.rst``, ``doc/scan_chains.rst``) match this database (``make
doc-check``). The pin map is that of 1.0.1; the chains were written anew,
since the fixes add flops.

4. Release sign-off run
=======================

Run 037 is the release run. In a clean clone of c32a201 with an empty
build folder and an empty ``signoff/pending``, alone on the machine, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` on 2026-12-26 rebuilt every
layout stage from the sources in 11 min 22 s, ran ``signoff run
signoff/julier_bb.toml -j 4 --release`` from 00:51 to 02:20 (1 h 28 min),
and then the project's own checks (``check-routed``, ``check-faults``,
``gatesim``, ``gatesim-faults``); make ended with exit 0 at 02:26. The
sign-off command applied the release bars. The verdict:

.. code-block:: text

   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every check that applies passed: lock, size, structure, design, crossings,
lvs, equiv, grid, coverage, placement, bench, parasitics, electrical,
slack, corners, power, rtl, ir, macros, gatesim, constrained, exceptions,
clocks, sdc, routing, drc, mutants, goals and record. The record check
found the 15 figures of ``runs/signoff.csv``, written by run 035, equal to
this run's, so the record was not renewed. The bench ran its twelve runs
at ``core_clk`` 0.8888 ns with the 1.125 GHz design description. The
mutant check caught 26 of 30 (bar 85%) and 19 of 20 in control (bar 70%);
its survivors are 10, 12, 19, 20 and 90, each answered outside the
sign-off bench (section 8).

The figures of release 1.2 (estimate where a path or cell belongs to an
SRAM), beside release 1.1's:

====================================== ================== ==================
figure                                 1.1 (run 032)      1.2 (run 037)
====================================== ================== ==================
setup slack at SS, func                +41.2 ps           +42.2 ps
setup slack at SS, capture             +39.6 ps           +41.2 ps
setup slack at SS, shift               +437.1 ps          +477.4 ps
hold slack at FF, func and capture     +13.3 ps           +13.3 ps
hold slack at FF, shift                +13.3 ps           +8.5 ps
static drop, VSS / VDD                 2.38% / 2.11%      2.38% / 2.13%
power, functional workload at TT       101.2 mW           101.3 mW
DRC, judged markers                    0 on 114 windows   0 on 114 windows
router violations                      0                  0
coverage, lines / branches             98.96% / 98.21%    98.94% / 98.20%
mutants (bars 85%, 70%)                27 of 30, 19 of 20 26 of 30, 19 of 20
mutant survivors                       11 13 20 90        10 12 19 20 90
bench                                  12 of 12 runs      12 of 12 runs
gate simulation (sign-off)             24 of 24           24 of 24
synthesized cells (files.synth)        105,319            106,779
placed logic cells                     114,585            115,451
wire length                            689,451 um         691,133 um
die area                               52,986.8 um2       52,986.8 um2
insertion delay, core_clk func / capt  275.9 / 303.1 ps   265.1 / 299.7 ps
insertion delay, smp_clk func / capt   224.7 / 259.6 ps   221.4 / 248.1 ps
skew, core_clk / smp_clk               16.3 / 11.1 ps     15.1 / 8.5 ps
SLVT share                             0.59%              0.55%
utilization (notched core)             55.88%             56.19%
scan chains                            40, longest 599    40, longest 599
scan flops                             23,294             23,374
====================================== ================== ==================

Insertion delay, skew, SLVT share, utilization and chains are
``check-routed``'s. The 1.1 column is that of *Julier-BB release 1.1*,
section 5; its synthesized count is the patched RTL's, and its scan flops
the 1.0.1 block's, since that ECO added no register. The project's checks all passed: ``check-routed``,
``check-faults`` (each of eleven faulty inputs failing its check),
``gatesim`` at 888.8 ps (40 chains in 1,877 shift cycles, both clock
controllers with 24 captures of two pulses) and ``gatesim-faults`` (20 of
20 faults caught). The record of the run is ``runs/037-release-1.2.rst``.

The shift mode's hold slack at FF is 4.8 ps smaller than 1.1's. Its worst
path runs from the port ``scan_in[24]`` to the first flop of its chain
(``u_slot.frame_errors[15]``), timed with the port's minimum delay of 0;
functional and capture hold are unchanged at +13.3 ps.


5. Views
========

``make views-check`` ran in the same checkout after the release run
(run 037, 3.5 min). It proved the routed netlist equal to the RTL
(EQUIVALENT, exit 0, with ``scan_en`` and ``test_mode`` held at 0 and the
eight SRAMs compared at their pins), found every one of the 259 feed points
of the static drop inside a supply pin of its net in the abstract, built
the 21 views into ``build/views/`` and found each equal, byte for byte, to
the committed manifest ``doc/views_manifest.tsv`` (generated by
``flow/views_check.py``, ``make views-manifest``, in run 035), with no
other file. The manifest of release 1.2 (SHA-256 shortened here to 16
digits):

.. code-block:: text

   file                                   corner  mode     bytes      sha256
   julier_bb.gds                          -       -        177520894  f8f83ededcad350e
   julier_bb.lef                          -       -            62858  6040b3bd54882cf2
   julier_bb.v                            -       -         15246513  a6d337b926692530
   julier_bb.pg.v                         -       -         18846525  7fad7bdf21e4c115
   julier_bb.spef                         ss ff   -        121795336  8d21599b25221549
   julier_bb_func_ss.lib                  ss      func        832263  eb9e03e2b966a9e0
   julier_bb_func_ff.lib                  ff      func        847414  e394ec874fa33e53
   julier_bb_capture_ss.lib               ss      capture     848286  d6e7a640a4ea4fd1
   julier_bb_capture_ff.lib               ff      capture     853320  64009ab4a0c5b9b0
   func.sdc                               -       func          7775  cc9a90451a2a8ab5
   shift.sdc                              -       shift         3604  d2cd5593761c2dc8
   capture.sdc                            -       capture       8181  79be8ad267d13394
   reports/capture_core_clk_setup_ss.rpt  ss      capture       8408  e0af97b32e9a1222
   reports/capture_core_clk_hold_ss.rpt   ss      capture       7054  cea4bedfb7fc5bed
   reports/capture_core_clk_hold_ff.rpt   ff      capture       7112  d6c394c062658cb3
   reports/capture_smp_clk_setup_ss.rpt   ss      capture       7794  a48181616144c50f
   reports/capture_smp_clk_hold_ss.rpt    ss      capture       6612  30109fc93039c206
   reports/capture_smp_clk_hold_ff.rpt    ff      capture       6635  b4330d62e220dfd8
   reports/capture_ss.rpt                 ss      capture        899  47ac6570db2d36a9
   reports/capture_ff.rpt                 ff      capture        565  fdc801cee7bed91d
   reports/scan_enable_ss.rpt             ss      capture       7699  3b3de27adfd4d763

Against release 1.1's manifest (``doc/views_manifest_1_1.tsv``), the GDS,
both netlists, the SPEF, the four timing models and the capture and
scan-enable reports differ, because the block is a new layout; the
abstract and the three SDC files are the same, since the outline, pins,
supply ports and constraints did not change. Each timing model was written
in a session that loaded only its own corner and read the mode's SDC
without its ``set_driving_cell`` lines, so the FF model carries FF delays
and no arc holds the clock port's driver. The reports of this run:
at-speed capture setup at SS +36.5 ps (``core_clk``) and +130.3 ps
(``smp_clk``), hold at SS +36.5 and +48.5 ps, at FF +13.4 and +14.6 ps, 0
unconstrained endpoints in either domain; scan-enable margin at SS
+1,078.9 ps (``core_clk``) and +3,017.5 ps (``smp_clk``). The core margin
is 1,007.4 ps smaller than release 1.0.1's (*Julier-BB release 1.0.1*,
section 4): in the new layout the fall reaches the core controller's
synchronizer earlier (176.3 against 851.4 ps) and the latest scan enable,
at the transmit FIFO, later (1,645.2 against 1,306.0 ps), through a longer
chain of repair buffers. It remains positive, and *Julier-BB integration
notes*, section 6.3, gives the new figures.


6. Sign-off runs of release 1.2
===============================

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what
     - verdict
   * - 033
     - rules, unit tests, proofs and bench cases of C14 and C15 on a copy
       of the 1.1 sources
     - no sign-off; the cases fail on the 1.1 RTL and pass on the patched
       copy at both grades
   * - 034
     - the second ECO on the 1.1 database, signed off with ``--record`` in
       two parts (sources 402f727 and after)
     - passing in both parts; not released, replaced by this
       implementation
   * - 035
     - the new implementation, signed off with ``--record`` (sources
       b02784f, clean clone)
     - SIGNOFF FAIL, 26 passed: crossings (a FIFO entry, then passed alone
       at 7525137) and mutants 25 of 30
   * - 036
     - the function part of the sign-off on the final sources (91ed1d5,
       clean clone)
     - mutants 26 of 30 and 19 of 20 at 0.8888 and 0.800 ns; bench,
       design and coverage pass
   * - 037
     - release run (sources c32a201, clean clone)
     - SIGNOFF PASS julier_bb under the release bars, 29 passed; views
       equal to the manifest

7. How to rebuild
=================

From a clone of the repository, with the tools named in the README (the
``signoff`` command, OpenROAD, Verilator, Python 3 with NumPy, KLayout's
Python module, ImageMagick, and those of ``tools/README.rst``) and the
ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, each release
is checked out by the commit of its sources.

Release 1.2:

.. code-block:: text

   git checkout c32a201888a819535bd7d3d83aa07811afa1a428
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release   # rebuild, sign off, project checks
   make views-check                                       # views against doc/views_manifest.tsv

``make signoff`` rebuilds every layout stage whose inputs changed in
content, synthesis to GDS, runs the whole sign-off command and then the
project's own checks (``check-routed``, ``check-faults``, ``gatesim``,
``gatesim-faults``); it exits non-zero if any part fails. Every stage pins
its thread count, so a rebuild gives the same DEF and netlist, byte for
byte (runs 035 and 037). ``make views-check`` proves the routed netlist
equal to the RTL, builds the views into ``build/views/`` and fails on any
file whose size or SHA-256 differs from the committed manifest. ``make
function-1250`` runs the bench, coverage and mutants at 0.800 ns with the
1.25 GHz define, and ``make bench-faults`` the eleven fault runs at both
grades. ``make -j3 ci`` is the test command (README, section Test command).

Releases 1.1 and 1.0.1 are rebuilt from their own commits, 13bb988 and
af9a7b9, as *Julier-BB release 1.1*, section 8, and *Julier-BB release
1.0.1*, section 5, say. Their release runs 032 and 029 stand for them at
those commits; this release does not change them.

8. Open items
=============

``signoff/pending`` is empty: the release run found no target that it
measures open. What the release leaves open, or rests on an estimate, is in
the README (section Closed and open) and in *Julier-BB integration notes*,
section 9; in short:

- The 1.25 GHz grade has no locked limits file, so ``make signoff
  GRADE=1250`` is refused and the grade cannot be signed off. ``make
  function-1250`` runs the bench, coverage and mutants of these sources at
  0.800 ns; no layout of this RTL has been timed at 800 ps (the 1.0
  database missed setup there, run 023).
- Mutant survivors 10, 12, 19, 20 and 90, within both bars. 10 and 12 are
  proved equivalent only under stated assumptions (only legal M reaches the
  FFT engine; ``test_mode`` 0 and no metastability). 19 is caught only by a
  unit test at u_slot_smp's ports; its block-level proof was undecided at
  1,376 frames. 20 and 90 are answered as in runs 027 and 031.
- Behaviours that the specifications state and that cost data: with G = 0
  a disable copied at a receive slot's end still lets that frame's
  transmit slot run, with zero samples counted in FIFO_ERRORS; after a
  sample reset in a receive slot the restarted slot usually loses its
  pilot and is dropped whole (6 of 6 resets in the fault run
  lost_pilot_reset); the FFT engine takes the lowest-numbered full memory,
  not the oldest, so a data symbol that overtook its pilot would be dropped
  (no run reaches this); and the limits listed in the README.
- Weak points of the tests: the fault runs check some counts loosely (a
  lost pilot counted or not), place their restarts from the ports with
  about three edges of tolerance, and do not check TIMING at G = 0; the
  unit tests do not cover a G = 0 disable, an all-zero frame or a core
  reset inside the slot sequencer's test; the reset_smp check of an
  all-zero pilot depends on where that run's resets fall (7 of 12 pilots at
  0.8888 ns, 3 of 12 at 0.800 ns) and does not catch stale samples.
- Scan capacity: the core domain's 29 chains hold 17,370 flops of their
  17,400, so a later change can add at most 30 core flops before the
  domain needs another chain and scan port.
- No spare cells: the spare-cell groups that *Julier-BB release 1.1*,
  section 4, recommends for the next implementation were not added, so a
  functional ECO on this database needs free sites and new cells as 1.1's
  did.
- Known limits of the checks, as in earlier releases: timing, power and
  drop on SRAM paths are estimates, the SRAMs are black boxes in the GDS,
  DRC and LVS, the sign-off DRC judges 114 of 570 windows, LVS traces metal
  to pins, the drop is static, and the integration limits of the
  correlator, the cut pilot, the UW_DATA write in a core reset and the
  abstract's notch stand.
- The ECO files of releases 1.1 and of the second ECO, and the manifests
  ``doc/views_manifest_1_1.tsv`` and ``doc/views_manifest_1_2.tsv``,
  describe databases that make at this commit no longer builds; they run
  at b34400f.

