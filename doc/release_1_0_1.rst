.. ============================================================================
.. release_1_0_1.rst  Julier-BB release 1.0.1
.. ============================================================================

=================================
Julier-BB release 1.0.1
=================================

Release 1.0.1 is release 1.0's block, RTL and layout unchanged, with the
hand-off corrected and the bench, constraints and flow made ready for a
second speed grade (``core_clk`` at 800 ps, 1.25 GHz). Because the bench
and the constraint files are inputs of the sign-off, the 1.125 GHz block was
signed off again on the 1.0.1 sources. No built file is committed: the
netlist, GDS, parasitics, models and databases are rebuilt by make from the
committed sources (section 5), and the figures below name the runs that
made them.

1. Naming
=========

Release 1.0.1 is named by two commits. Its sources are those of commit
af9a7b90e94df7a1f5e5781122f8dce6511f622e (af9a7b9): the RTL, the bench and
its unit tests and proofs, the bit-accurate model, the constraints of the
three modes and of both grades, the layout flow with its ECO stage, the
project's own checks, and the sign-off configuration with the locked
limits. The release run and the release views (sections 3 and 4) were
built from a clean clone of that commit. Its documents are those of
commit 61207a55f0261c1c249fbacccbe9678c3ba91f02 (61207a5), which adds this
document after the one that adds the release run's record; the next commit
only writes that name here and in the README and adds a README note on the
mutant numbering of the function checks. The commits from af9a7b9 to
61207a5 change only documents, run records and the README; no RTL, bench,
model, constraint, flow script, tool invocation or sign-off file differs,
so a checkout of either commit rebuilds the same block. No document
depends on a tag.

2. Changes since release 1.0
============================

Release 1.0 is sources 89568a0 and documents fccf9ec (*Julier-BB release
1.0*). No RTL file differs. The RTL, the floorplan, the layout scripts'
settings for the 1.125 GHz block and the routed database are those of
release 1.0: the release run rebuilt a DEF and netlist byte for byte those
of run 022. The changes, with the review rows of *Julier-BB design review*,
section "Hand-off review of release 1.0", and the runs that show them:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - change
     - review row
     - shown by
   * - Each release named by the commit of its sources and of its
       documents, and rebuilt by commit
     - H1
     - *Julier-BB release 1.0*, and section 1 above
   * - Views reproducible by checksum: the GDS without dates, no build
       folder in any view, the committed manifest
       ``doc/views_manifest.tsv`` and ``make views-check``
     - H2
     - runs 025 and 028, and the release run (section 4)
   * - Every project check fails on a figure that is INF, NaN or not a
       number; a fault for each in ``make check-faults``
     - H3
     - run 026, and the release run's ``check-faults``
   * - The views' equivalence run named in the tool folder alone
     - H4
     - run 025
   * - The feed points of the static drop compared with the abstract's
       supply pins: 259 of 259 inside a pin of their net
     - H5
     - run 025, and the feed point step of every ``make views``
   * - Mutant survivors 19 and 101 answered by unit tests that fail on the
       mutant, 90 by a proof in context and the FFT unit test; the proof of
       the slot sequencer found design fault C12
     - H6, C12
     - run 027, ``make unit``, ``make proofs`` (fails on C12)
   * - The bench takes ``core_clk`` at 0.8888 or 0.800 ns within 1% and
       fails on any other period; whole bench, coverage and gate-level
       simulations at both
     - G1
     - run 024
   * - The ``core_clk`` period set once for each grade
       (``constraints/grade_1125.sdc``, ``grade_1250.sdc``), every derived
       figure computed from it; the constraints as the timer reads them
       equal to release 1.0's in every mode
     - G2
     - run 023, ``make check-grades``, ``make constraints-dump``
   * - ``GRADE`` selects a grade's settings, build folder, design
       description and period; the starting-utilization band and the
       floorplan check's band come from the grade's settings
     - G3
     - runs 028 and 029 (DEF and netlist byte for byte those of run 022)
   * - The routed database of release 1.0 timed at 800 ps, the baseline of
       the 1.25 GHz grade; ``make units``
     - none (no file of the design changes)
     - run 023
   * - The 1.125 GHz block signed off again on the 1.0.1 sources
     - G3
     - run 029 (section 3)

3. Release sign-off run
=======================

Run 029 is the release run. In a clean clone of af9a7b9 with an empty
build folder and an empty ``signoff/pending``, alone on the machine, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` rebuilt every layout stage
from the sources in 18 min 49 s, ran ``signoff run signoff/julier_bb.toml
-j 4 --release`` from 19:10 to 21:15 on 2026-12-24, and then the project's
own checks (``check-routed``, ``check-faults``, ``gatesim``,
``gatesim-faults``); make ended with exit 0. The rebuilt DEF and netlist
are byte for byte those of release 1.0 (SHA-256 be2e9f78868dd9cf... and
f84e9f4a5a494666...). The sign-off command applied the release bars. The
verdict:

.. code-block:: text

   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every check that applies passed: lock, size, design, structure, equiv,
grid, crossings, coverage, bench, lvs, placement, rtl, macros, power,
parasitics, electrical, slack, corners, ir, routing, gatesim, constrained,
clocks, exceptions, sdc, drc, mutants, goals and record. The record check
found the 17 figures of ``runs/signoff.csv`` equal to this run's, so no
recorded figure moved and the record was not renewed. The bench, with the
cases and period rules of 1.0.1, ran at ``core_clk`` 0.8888 ns.

The figures of release 1.0.1, all equal to release 1.0's (estimate where a
path or cell belongs to an SRAM, section 6):

====================================== ======================================
figure                                 run 029
====================================== ======================================
setup slack at SS                      +41.2 ps func, +39.2 ps capture,
                                       +437.1 ps shift
hold slack at FF (worst corner)        +13.3 ps in every mode
static drop                            VDD 2.11% (14.8 mV), VSS 2.38% (16.7 mV)
power, functional workload at TT       101.2 mW, of which 54.4 mW in the SRAMs
DRC                                    0 judged markers on 114 of 570 windows
routing                                0 router violations
coverage                               98.9% of lines, 98.2% of branches
mutants                                26 of 30 (bar 85%), 18 of 20 in control
                                       (bar 70%); survivors 11, 13, 19, 20,
                                       90, 101
bench                                  12 of 12 runs; 1,360 FFT cycles a
                                       symbol, window update in 10 cycles
gate simulation (sign-off)             24 of 24
die area                               52,986.8 um2 (at most 52,987)
cells                                  105,643 synthesized, 114,568 placed
insertion delay with controller        core_clk 275.9 / 303.1 ps, smp_clk
(func / capture)                       224.7 / 259.6 ps (at most 350)
skew                                   core_clk 16.3 ps, smp_clk 11.1 ps
                                       (at most 80)
SLVT share                             0.59% (at most 32%)
utilization (notched core)             53.95% at the start, 55.88% with the
                                       ECO stage
scan chains                            40, 23,294 flops, longest 599
====================================== ======================================

Insertion delay, skew, SLVT share and utilization are ``check-routed``'s;
the scan chain figures are release 1.0's on the same netlist. The record of
the run, with the sign-off summary and the project's checks, is in
``runs/``, run 029. Memory in use peaked at 23.9 GB of 47 GB.

4. Views
========

``make views-check`` ran in the same checkout after the release run
(run 029, 6 min). It proved the routed netlist equal to the RTL (EQUIVALENT,
exit 0, with ``scan_en`` and ``test_mode`` held at 0 and the eight SRAMs
compared at their pins), found every one of the 259 feed points of the
static drop inside a supply pin of its net in the abstract, built the 21
views into ``build/views/`` and found each equal, byte for byte, to the
committed manifest ``doc/views_manifest.tsv`` (generated by
``flow/views_check.py``, ``make views-manifest``), with no other file. The
manifest of release 1.0.1 (SHA-256 shortened here to 16 digits):

.. code-block:: text

   file                                   corner  mode     bytes      sha256
   julier_bb.gds                          -       -        177745368  f94672594cb58519
   julier_bb.lef                          -       -            62858  6040b3bd54882cf2
   julier_bb.v                            -       -         15165012  f84e9f4a5a494666
   julier_bb.pg.v                         -       -         18738534  cdf59d3131967474
   julier_bb.spef                         ss ff   -        122052815  96208593e3fb7f13
   julier_bb_func_ss.lib                  ss      func        831832  ef3edd1088906a3b
   julier_bb_func_ff.lib                  ff      func        826481  a03067a4a3945937
   julier_bb_capture_ss.lib               ss      capture     845713  83d0f0df0abf56b7
   julier_bb_capture_ff.lib               ff      capture     834407  86d0aa9eee7e8e5c
   func.sdc                               -       func          7775  cc9a90451a2a8ab5
   shift.sdc                              -       shift         3604  d2cd5593761c2dc8
   capture.sdc                            -       capture       8181  79be8ad267d13394
   reports/capture_core_clk_setup_ss.rpt  ss      capture       8370  88e2983929ab5d44
   reports/capture_core_clk_hold_ss.rpt   ss      capture       7035  218d3258e32a43c6
   reports/capture_core_clk_hold_ff.rpt   ff      capture       7087  f19f841504074b4b
   reports/capture_smp_clk_setup_ss.rpt   ss      capture       8062  27bd2d6961653419
   reports/capture_smp_clk_hold_ss.rpt    ss      capture       6795  bc85139b1e1c610c
   reports/capture_smp_clk_hold_ff.rpt    ff      capture       6823  3232946d2429371a
   reports/capture_ss.rpt                 ss      capture        899  cecbd46dc609d995
   reports/capture_ff.rpt                 ff      capture        565  a836bfeeeee2281d
   reports/scan_enable_ss.rpt             ss      capture       7088  b339fa3ded1d6331

Against release 1.0's views, the netlists, SPEF and four Liberty models
are identical by SHA-256. The GDS is written without dates, the abstract
and reports name no build folder, and each SDC is the grade's file
(``constraints/grade_1125.sdc``) followed by the mode's, with a first
comment line that names both; those files therefore differ from release
1.0's, and the timing that they give does not (run 023: the constraints as
the timer reads them are equal line for line). The reports of this run:
at-speed capture setup at SS +33.4 ps (``core_clk``) and +195.2 ps
(``smp_clk``), hold at SS +38.4 and +41.3 ps, at FF +13.8 and +14.6 ps, 0
unconstrained endpoints in either domain; scan-enable margin at SS
+2,086.3 ps (``core_clk``) and +3,326.9 ps (``smp_clk``).

5. How to rebuild
=================

From a clone of the repository, with the tools named in the README (the
``signoff`` command, OpenROAD, Verilator, Python 3 with NumPy, KLayout's
Python module, ImageMagick, and those of ``tools/README.rst``) and the
ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, the sources
of the release are checked out by commit:

.. code-block:: text

   git checkout af9a7b90e94df7a1f5e5781122f8dce6511f622e
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release   # rebuild, sign off, project checks
   make views-check                                       # views, compared with doc/views_manifest.tsv

``make signoff`` rebuilds every layout stage whose inputs changed in
content, synthesis to GDS, runs the whole sign-off command and then the
project's own checks (``check-routed``, ``check-faults``, ``gatesim``,
``gatesim-faults``); it exits non-zero if any part fails. Every stage pins
its thread count, so a rebuild gives the same DEF and netlist, byte for
byte (runs 018, 019, 022, 028 and 029). ``make views-check`` brings the
final database up to date, proves the routed netlist equal to the RTL,
builds the views into ``build/views/`` and fails on any file whose size or
SHA-256 differs from the committed manifest. ``GRADE=1250`` selects the
1.25 GHz grade's settings and build folder (``build/grade_1250/flow``);
that grade has no locked limits yet, so ``make signoff GRADE=1250`` is
refused. ``make -j3 ci`` is the test command (README, section Test
command).

6. Open items
============

``signoff/pending`` is empty: the release run found no target that it
measures open. What the release leaves open, or rests on an estimate, is in
the README (section Closed and open) and in *Julier-BB integration notes*,
section 9; in short:

- Design fault C12 (*Julier-BB design review*): u_slot never answers a
  pass-five question asked in the first cycle of a receive slot, and the
  receive path then stops until a core reset; a sample reset that ends on
  that cycle causes it. ``make proofs`` fails on it and stays failing as a
  listed miss. The fix is an RTL change, which this release does not make.
- C13: FIFO_ERRORS can read about 19 in the first snapshot after a sample
  reset with R = 0 and G = 0, against 0 in the specification (inferred,
  not run as a case).
- Six mutants survive within both bars (11, 13, 19, 20, 90, 101), each
  answered outside the sign-off bench (README); port-level bench cases for
  19 and 101 are not written.
- For the 1.25 GHz grade: the 1.0 database misses setup at 800 ps by
  55.4 ps at SS with 903 failing endpoints in func (run 023); the transmit
  deadline is counted in 1.125 GHz core cycles (row G4); the grade has no
  locked limits, so it cannot be signed off yet; its utilization band
  (54% within 2 points) is chosen, not measured.
- Timing, power and static drop on paths and cells of the SRAMs are
  estimates, because the kit's SRAMs have one typical timing view for every
  corner; the SRAMs have no layout in the kit and are black boxes in the
  GDS, in DRC and in LVS; LVS traces metal to pins and extracts no device;
  the sign-off DRC judges a sample of the die's windows; the drop is static.
- The correlator does not time symbols below M = 480, a pilot cut by a
  loopback delay costs 64-QAM LLR signs, a UW_DATA write during a core
  reset is lost, and a core reset during the configuration hand-over can
  leave the sample copy mixed until the reload.
- The abstract meets the notch-edge ports only by abutment, the timing
  models are tighter than sign-off where exceptions name ``-to`` or
  ``-through`` points, and one SPEF serves both corners. The GDS dates are
  0, which some readers may warn about.
- Some guards are read, not seen to fail on a figure that the timer made
  (the per-path slack guards of the capture check and the worst-path
  report), and the gate-level reset bench holds each reset for 20 ns,
  below the specification's 40 ns minimum.
