.. ============================================================================
.. release_1_3.rst  Julier-BB release 1.3
.. ============================================================================

=================================
Julier-BB release 1.3
=================================

Release 1.3 is a new implementation of the block. Its RTL is the RTL of
release 1.2 with the fix of design fault D7: a sample domain reset now
discards every transmit symbol that the core holds, so that none of its
samples reaches the transmit FIFO after the release and the restarted
sequence's first transmit slot opens with its own pilot. The flow lays the
block out from synthesis to GDS with the settings of releases 1.0.1 and
1.2 (*Julier-BB design review*, row R3). No built file is committed: the
netlists, GDS, parasitics, models and databases are rebuilt by make from
the committed sources (section 7), and the figures below name the runs
that made them.

1. Naming
=========

Release 1.3 is named by two commits. Its sources are those of commit
fabf834773fd42d1f99943a507a8b856c5642a66 (fabf834): the RTL, the bench
with its sign-off runs and fault runs, the unit tests and proofs, the
bit-accurate model, the constraints of the three modes and of both
grades, the layout flow, the project's own checks, and the sign-off
configuration with the locked limits and the record of run 038. The
release run and the release views (sections 4 and 5) were built from a
clean clone of that commit. Its documents are those of commit
3835511e3d137a3042c0f1ecee76c006ea905769 (3835511), which adds this
document after the one that adds the release run's record; the next
commit writes that name here and in the README. The commits from fabf834
to 3835511 change only documents, run records and the README, so a
checkout of either commit rebuilds the same block.

2. Changes since release 1.2
============================

Release 1.2 is sources c32a201 and documents f94cd17 (*Julier-BB release
1.2*). The changes, with the rows of *Julier-BB design review* (section
"Review of release 1.3") and the runs that show them:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - change
     - review row
     - shown by
   * - D7 fixed (7a0ec20): u_slot shows a sample domain reset to the FFT
       engine (port ``tx_cancel``), drops a transmit symbol in the mapper
       or the DFT when that step ends and a DFT result before its
       hand-over, and starts no receive IDFT while a transmit result waits
       for the IFFT. The FFT engine drops a pending hand-over and reports
       the DFT result read, lets a transform in its passes run out and
       frees its memories without a drain, and stops a drain at once.
     - D7
     - fault runs pilot_reset_m160 and pilot_reset_m32, each failing on
       release 1.2's RTL at both grades (run 038)
   * - Two port-level fault runs (``tb/fault_runs.txt``, ``make
       bench-faults``, in CI at both grades): sample resets at six places
       inside a transmit slot's pilot and ten in the last 1,600 samples of
       the gap before one, each followed by a check of the first transmit
       slot's pilot against the model, sample by sample
     - D7
     - run 038
   * - The FFT engine's unit test places the cancel at nine points of a
       transmit symbol, and two make targets show it failing on copies
       that ignore the cancel in the drain or in the passes
     - D7
     - ``make unit`` (run 038)
   * - The starve run ends with 12 frames whose pilot reaches the transmit
       FIFO just as the slot opens (e548967 and 7ce4501): each slot must
       send the whole pilot with no FIFO error or only counted zeros. The
       fault list's runs start in a process of their own, which cut the
       bench's build from 25 to under 10 minutes.
     - P3
     - the sign-off mutant check catches mutant 16 again (run 039)
   * - The deadline proof counts a held transmit result as a busy DFT,
       the proof of mutant survivor 10 gets three times the solver time,
       and the copies of the older sequencers start from release 1.2's
     - D7
     - ``make proofs`` (run 038)
   * - *Julier-BB ports and registers*, section 5.2, and *Julier-BB
       baseband specification*, section 3.4: transmit symbols are
       discarded wherever they are in the core
     - D7
     - documents only
   * - A new implementation: synthesis to GDS by the project's flow with no
       setting changed
     - R3
     - runs 038 and 039 (sections 3 and 4)

3. Implementation
=================

``make gds`` lays the block out from the committed sources with the flow
of releases 1.0.1 and 1.2: the same floorplan, outline, pin map, power
grid, clock tree settings, utilization target, Vt choice and repair
settings. It took 13 min 1 s in run 038 and 13 min 50 s in the release
run, with the test command running beside it, and the release run gave
the DEF and netlist of run 038 byte for byte (SHA-256
0ee94e378a6cc2e6... and 09b8b2928ca79e77...). The stages of run 038:

.. code-block:: text

   stage     core_clk setup   smp_clk setup   hold (worst)
   place     +32.8 ps         +164.1 ps       +10.0 ps
   cts       +10.7 ps         +168.6 ps       +10.0 ps
   route     +34.4 ps         +180.3 ps       +12.5 ps
   eco       +34.4 ps         +180.3 ps       +13.6 ps

   global route overflow 0 after repair; detailed route 0 violations

The fix adds two registers, so the core domain's 29 chains hold 17,372
flops, and chain 28 holds 600, the limit of one chain. The chain table of
*Julier-BB integration notes* was written anew from this database, and the
pin map is unchanged (``make doc-check``).

4. Release sign-off run
=======================

Run 039 is the release run. In a clean clone of fabf834 with an empty
build folder and an empty ``signoff/pending``, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` on 2026-12-26 rebuilt every
layout stage from the sources, ran ``signoff run signoff/julier_bb.toml
-j 4 --release`` and then the project's own checks (``check-routed``,
``check-faults``, ``gatesim``, ``gatesim-faults``). The verdict:

.. code-block:: text

   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every check that applies passed: lock, size, structure, design, crossings,
lvs, equiv, grid, coverage, placement, bench, parasitics, electrical,
slack, corners, power, rtl, ir, macros, gatesim, constrained, exceptions,
clocks, sdc, routing, drc, mutants, goals and record. The sign-off run
took 1 h 26 min (07:23 to 08:50). The record check found the 15 figures of
``runs/signoff.csv``, written by run 038, equal to this run's. The bench
ran its twelve runs in 22.0 s at ``core_clk`` 0.8888 ns. The mutant check
caught 26 of 30 (bar 85%) and 19 of 20 in control (bar 70%); its survivors
are 10, 12, 19, 20 and 90, each answered outside the sign-off bench as in
release 1.2, and mutant 16 is caught by the starve run (row P3). The
project's checks passed: ``check-routed``, ``check-faults``, ``gatesim``
at 888.8 ps (40 chains in 1,880 shift cycles, both clock controllers with
24 captures) and ``gatesim-faults``.

The figures of release 1.3 (estimate where a path or cell belongs to an
SRAM), beside release 1.2's:

====================================== ================== ==================
figure                                 1.2 (run 037)      1.3 (run 039)
====================================== ================== ==================
setup slack at SS, func                +42.2 ps           +40.3 ps
setup slack at SS, capture             +41.2 ps           +38.7 ps
setup slack at SS, shift               +477.4 ps          +415.9 ps
hold slack at FF, func and capture     +13.3 ps           +12.9 ps
hold slack at FF, shift                +8.5 ps            +12.9 ps
static drop, VSS / VDD                 2.38% / 2.13%      2.33% / 2.10%
power, functional workload at TT       101.3 mW           101.3 mW
DRC, judged markers                    0 on 114 windows   0 on 114 windows
router violations                      0                  0
coverage, lines / branches             98.94% / 98.20%    98.78% / 98.04%
mutants (bars 85%, 70%)                26 of 30, 19 of 20 26 of 30, 19 of 20
bench                                  12 of 12 runs      12 of 12 runs
synthesized cells (files.synth)        106,779            104,993
placed logic cells                     115,451            114,061
wire length                            691,133 um         680,204 um
die area                               52,986.8 um2       52,986.8 um2
insertion delay, core_clk func / capt  265.1 / 299.7 ps   266.0 / 300.4 ps
insertion delay, smp_clk func / capt   221.4 / 248.1 ps   233.1 / 231.4 ps
skew, core_clk / smp_clk               15.1 / 8.5 ps      13.8 / 8.3 ps
SLVT share                             0.55%              0.54%
utilization (notched core)             56.19%             56.02%
scan chains                            40, longest 599    40, longest 600
scan flops                             23,374             23,376
====================================== ================== ==================

Insertion delay, skew, SLVT share, utilization and chains are
``check-routed``'s. The record of the run is ``runs/039-release-1.3.rst``.

5. Views
========

``make views-check`` ran in the same checkout after the release run
(run 039). It proved the routed netlist equal to the RTL, found every feed
point of the static drop inside a supply pin of its net in the abstract,
built the 21 views into ``build/views/`` and found each equal, byte for
byte, to the committed manifest ``doc/views_manifest.tsv`` (generated by
``flow/views_check.py``, ``make views-manifest``, in run 038), with no
other file. The manifest of release 1.3 (SHA-256 shortened here to 16
digits):

.. code-block:: text

   file                                   corner  mode     bytes      sha256
   julier_bb.gds                          -       -         177371038  e5cbe27d1be6887b
   julier_bb.lef                          -       -             62858  6040b3bd54882cf2
   julier_bb.v                            -       -          15144096  09b8b2928ca79e77
   julier_bb.pg.v                         -       -          18702408  d83b9926dd6de835
   julier_bb.spef                         ss ff   -         120194832  efd85fc0743224d5
   julier_bb_func_ss.lib                  ss      func         826521  163beb1d6df554b4
   julier_bb_func_ff.lib                  ff      func         827975  72cea42b6bfbf476
   julier_bb_capture_ss.lib               ss      capture      838561  14c93cee578c0de9
   julier_bb_capture_ff.lib               ff      capture      834707  35256052215c8f24
   func.sdc                               -       func           7775  cc9a90451a2a8ab5
   shift.sdc                              -       shift          3604  d2cd5593761c2dc8
   capture.sdc                            -       capture        8181  79be8ad267d13394
   reports/capture_core_clk_setup_ss.rpt  ss      capture        8415  3dfd7471a08f8ed0
   reports/capture_core_clk_hold_ss.rpt   ss      capture        7052  dc76f76e62f1d6f8
   reports/capture_core_clk_hold_ff.rpt   ff      capture        7033  591e95d57f343db3
   reports/capture_smp_clk_setup_ss.rpt   ss      capture        7645  7fc3cf6f76b996a2
   reports/capture_smp_clk_hold_ss.rpt    ss      capture        6371  b265a74341924fac
   reports/capture_smp_clk_hold_ff.rpt    ff      capture        6500  eb041f51691ae657
   reports/capture_ss.rpt                 ss      capture         899  d4f798dcb8f58071
   reports/capture_ff.rpt                 ff      capture         565  40eaea1b57220050
   reports/scan_enable_ss.rpt             ss      capture        7492  ee7cb6ce2e9544d5

Against release 1.2's manifest (at c32a201), the GDS, both netlists, the
SPEF, the four timing models and the capture and scan-enable reports
differ, because the block is a new layout; the abstract and the three SDC
files are the same, since the outline, pins, supply ports and constraints
did not change. The reports of this database: at-speed capture setup at SS
+34.4 ps (``core_clk``) and +180.3 ps (``smp_clk``), hold at SS +38.5 and
+41.2 ps, at FF +13.6 and +14.2 ps, 0 unconstrained endpoints in either
domain; scan-enable margin at SS +1,248.3 ps (``core_clk``) and
+3,360.8 ps (``smp_clk``). *Julier-BB integration notes*, section 6.3,
gives the new figures.

6. Sign-off runs of release 1.3
===============================

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what
     - verdict
   * - 038
     - the new implementation, signed off with ``--record`` in the
       project's folder (sources 7a0ec20 to 3c37248)
     - SIGNOFF FAIL, 27 passed: mutants 25 of 30 (survivor 16); every
       other check and the project's checks pass
   * - 039
     - release run (sources fabf834, clean clone)
     - SIGNOFF PASS julier_bb under the release bars, 29 passed;
       views equal to the manifest; ``make function-1250`` passes

7. How to rebuild
=================

From a clone of the repository, with the tools named in the README and
the ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, each
release is checked out by the commit of its sources.

.. code-block:: text

   git checkout fabf834773fd42d1f99943a507a8b856c5642a66
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release   # rebuild, sign off, project checks
   make views-check                                       # views against doc/views_manifest.tsv

``make signoff`` rebuilds every layout stage whose inputs changed in
content, runs the whole sign-off command and then the project's own
checks, and exits non-zero if any part fails. Every stage pins its thread
count, so a rebuild gives the same DEF and netlist (runs 038 and 039).
``make function-1250`` runs the bench, coverage and mutants at 0.800 ns
with the 1.25 GHz define, and ``make bench-faults`` the thirteen fault runs
at both grades. Releases 1.2, 1.1 and 1.0.1 are rebuilt from their own
commits, c32a201, 13bb988 and af9a7b9, as their documents say.

8. Open items
=============

``signoff/pending`` is empty. What the release leaves open, or rests on an
estimate, is in the README (section Closed and open) and in *Julier-BB
integration notes*, section 9; in short:

- The 1.25 GHz grade has no locked limits file, so ``make signoff
  GRADE=1250`` is refused. ``make function-1250`` passed on these sources
  (run 039: bench 12 of 12, coverage 98.78% and 98.04%, mutants 26 of 30
  and 19 of 20 at 0.800 ns). No layout of this RTL has been timed at
  800 ps.
- Mutant survivors 10, 12, 19, 20 and 90, within both bars, answered as in
  release 1.2. The proof of 10 now needs about 1,000 s of pdr.
- The D7 fault runs: at M = 32 and 0.800 ns the fault's window is hit by
  one place with about 20 samples of margin; many places of both runs
  never failed on the old RTL and stand as controls; the data symbols of
  the restarted transmit slot are checked only for not repeating the pilot.
- The starve run's pilot edge steps the stall by one cycle around the
  length that makes the pilot late, so it depends on the bench's timing of
  the stall; it found the edge at both grades (7 on time and 5 late of 12
  frames).
- Behaviours that the specifications state and that cost data, as in
  release 1.2: a disable with G = 0, a restarted slot after a sample reset
  in a receive slot, and the FFT engine's choice of the lowest-numbered
  full memory.
- Scan capacity: the core domain's 29 chains hold 17,372 flops of their
  17,400 (chain 28 holds 600, the limit), so a later change can add at
  most 28 core flops before the domain needs another chain and scan port.
- No spare cells, as in release 1.2.
- Known limits of the checks, as in earlier releases: timing, power and
  drop on SRAM paths are estimates, the SRAMs are black boxes in the GDS,
  DRC and LVS, the sign-off DRC judges 114 of 570 windows, LVS traces metal
  to pins, and the drop is static.
