.. ============================================================================
.. release.rst  Julier-BB release 1.0
.. ============================================================================

=================================
Julier-BB release 1.0
=================================

Release 1.0 hands the Julier-BB block to chip integration: the routed hard
block at 1.125 GHz core and 737.28 MHz sample clocks, signed off in the
functional, scan shift and at-speed capture modes, with its hand-off views.
No built file is committed: the netlist, GDS, parasitics, models and
databases are rebuilt by make from the committed sources (section 4), and
the figures below name the runs that made them.

1. Contents
===========

Sources
-------

The sources of release 1.0 are those of commit 89568a0: the RTL, the
bench and its unit tests, the bit-accurate model, the constraints of the
three modes, the layout flow with its ECO stage, the project's own checks,
and the sign-off configuration with the locked limits. The release run and
the release views (sections 2 and 3) were built from a clean checkout of
that commit.

Release 1.0 is named by two commits. Its sources are those of commit
89568a09b89e6a20a24dcd7c26dba1b980ca6275 (89568a0), and its documents
those of commit fccf9ec644d3b44615457c6caf472da3c730757a (fccf9ec), which
adds this document after the one that adds the release run's record. The
commits from 89568a0 to fccf9ec change only documents, run records and the
README; no RTL, bench, model, constraint, flow script, tool invocation or
sign-off file differs, so a checkout of either commit rebuilds the same
block. No document depends on a tag.

2. Release sign-off run
=======================

Run 022 is the release run: in the clean checkout of 89568a0, after ``make
views`` (section 3) had brought the layout stages up to date, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran ``signoff run
signoff/julier_bb.toml -j 4 --release`` alone on the machine from 09:02 to
11:37 on 2026-12-24, and then the project's own checks. The sign-off
command applied the release bars, under which nothing may be open and the
mutant bars count the design's own bench alone (the project has no other
bench). ``signoff/pending`` was empty. The verdict:

.. code-block:: text

   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every check that applies passed: lock, size, design, structure, placement,
crossings, grid, equiv, lvs, coverage, bench, rtl, power, electrical,
parasitics, slack, corners, ir, macros, routing, exceptions, constrained,
clocks, sdc, gatesim, drc, mutants, goals and record. The record check
compared the run's figures with ``runs/signoff.csv`` (written by run 019)
and found all 17 within their tolerance. The project's own checks
(``check-routed``, ``check-faults``, ``gatesim``, ``gatesim-faults``) passed
on the same database, and make ended with exit 0 at 11:45.

The figures of release 1.0 (estimate where a path or cell belongs to an
SRAM, section 5):

====================================== ======================================
figure                                 run 022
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
                                       (bar 70%)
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
scan chains                            40, 23,294 flops, longest 599
====================================== ======================================

These are the figures of run 019, the closing run of 00dd790, to the last
digit: the DEF and netlist are the same, byte for byte. The bench gained
the case of review row C11 after run 019; run 022 is the first whole run
with it, and its gate-level simulation passed with it. The record is in
``runs/``, run 022.

3. Views
========

``make views`` in the clean checkout of 89568a0 (run 022, from 08:39 to
09:02 on 2026-12-24; the flow's stages were rebuilt first, synthesis to GDS
in 17 minutes) built the views into ``build/views/``. The equivalence job
proved the routed netlist equal to the RTL (EQUIVALENT, exit 0, with
``scan_en`` and ``test_mode`` held at 0 and the eight SRAMs compared at
their pins), and the manifest checked that ``julier_bb.v`` is the proved
netlist by its SHA-256. The manifest of release 1.0, ``MANIFEST.tsv``
(SHA-256 shortened here to 16 digits):

.. code-block:: text

   file                                   corner  mode     bytes      sha256
   julier_bb.gds                          -       -        177745368  fc7abd4de07c0234
   julier_bb.lef                          -       -            62885  963d5fbe17763835
   julier_bb.v                            -       -         15165012  f84e9f4a5a494666
   julier_bb.pg.v                         -       -         18738534  cdf59d3131967474
   julier_bb.spef                         ss ff   -        122052815  96208593e3fb7f13
   julier_bb_func_ss.lib                  ss      func        831832  ef3edd1088906a3b
   julier_bb_func_ff.lib                  ff      func        826481  a03067a4a3945937
   julier_bb_capture_ss.lib               ss      capture     845713  83d0f0df0abf56b7
   julier_bb_capture_ff.lib               ff      capture     834407  86d0aa9eee7e8e5c
   func.sdc                               -       func          6998  7f5602c7a9986167
   shift.sdc                              -       shift         2874  12481c7555d8e52f
   capture.sdc                            -       capture       7395  c00e4408eece6d62
   reports/capture_core_clk_setup_ss.rpt  ss      capture       8234  8362d497faf57412
   reports/capture_core_clk_hold_ss.rpt   ss      capture       6816  403203ebdb7d39d3
   reports/capture_core_clk_hold_ff.rpt   ff      capture       6868  95c87ae1956ca3ae
   reports/capture_smp_clk_setup_ss.rpt   ss      capture       7926  39a184506d33a4dc
   reports/capture_smp_clk_hold_ss.rpt    ss      capture       6576  50f8575d22e2ad36
   reports/capture_smp_clk_hold_ff.rpt    ff      capture       6604  124426d3c96a1493
   reports/capture_ss.rpt                 ss      capture        893  3749bb48ed31824c
   reports/capture_ff.rpt                 ff      capture        577  2c3132ab68e8b5e4
   reports/scan_enable_ss.rpt             ss      capture       7109  7122ec1519fca054

The views are those of *Julier-BB integration notes*, section 8. The
routed DEF (SHA-256 be2e9f78868dd9cf) and netlist are byte for byte those
of runs 018 and 019. Against the views of run 020, built from run 019's
database, the netlists, SPEF and timing models are identical by SHA-256;
the GDS differs only in the date stamps of its library and structure
records (compared record by record), the LEF in its first comment, which
names the folder that it was written from, and the reports in the database
and constraint paths that they print. The reports of this run: at-speed
capture setup at SS +33.4 ps (``core_clk``) and +195.2 ps (``smp_clk``),
hold at SS +38.4 and +41.3 ps, at FF +13.8 and +14.6 ps, 0 unconstrained
endpoints in either domain; scan-enable margin at SS +2,086.3 ps
(``core_clk``) and +3,326.9 ps (``smp_clk``). Slack on paths that start or
end at an SRAM is an estimate (section 5).

4. How to rebuild
=================

From a clone of the repository, with the tools named in the README (the
``signoff`` command, OpenROAD, Verilator, Python 3 with NumPy, KLayout's
Python module, ImageMagick, and those of ``tools/README.rst``) and the
ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, the sources
of the release are checked out by commit:

.. code-block:: text

   git checkout 89568a09b89e6a20a24dcd7c26dba1b980ca6275
   make signoff SIGNOFF_JOBS=4                 # rebuild and sign off; add SIGNOFF_FLAGS=--release for the release bars
   make views                                  # hand-off views into build/views/

``make signoff`` rebuilds every layout stage whose inputs changed in
content, synthesis to GDS (17 to 18 minutes in runs 019 and 022), runs the
whole sign-off command and then the project's own checks (``check-routed``,
``check-faults``, ``gatesim``, ``gatesim-faults``); it exits non-zero if any
part fails. Every stage pins its thread count, so a rebuild gives the same
DEF and netlist, byte for byte (runs 018, 019 and 022). With four jobs the
sign-off command used at most 24.6 GB of memory (run 022, sampled every 30
s); the Makefile's default is three jobs. ``make views`` brings the final
database up to date, proves the routed netlist equal to the RTL and builds
the views into ``build/views/`` with their manifest. ``make -j3 ci`` is the
test command (README, section Test command).

5. Open items
=============

``signoff/pending`` is empty: the release run found no target that it
measures open. What the release
leaves open, or rests on an estimate, is in the README (section Closed and
open) and in *Julier-BB integration notes*, section 9; in short:

- Timing, power and static drop on paths and cells of the SRAMs are
  estimates, because the kit's SRAMs have one typical timing view for every
  corner; the SRAMs have no layout in the kit and are black boxes in the
  GDS, in DRC and in LVS; LVS traces metal to pins and extracts no device;
  the sign-off DRC judges a sample of the die's windows; the drop is static.
- Six mutants survive within both bars (11, 13, 19, 20, 90, 101); survivor
  101 is not explained.
- The correlator does not time symbols below M = 480, a pilot cut by a
  loopback delay costs 64-QAM LLR signs, a UW_DATA write during a core
  reset is lost, and a core reset during the configuration hand-over can
  leave the sample copy mixed until the reload (the specification's
  sections named in the README).
- The abstract meets the notch-edge ports only by abutment, the timing
  models are tighter than sign-off where exceptions name ``-to`` or
  ``-through`` points, and one SPEF serves both corners.
