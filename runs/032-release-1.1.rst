.. ============================================================================
.. 032-release-1.1.rst  Release 1.1: release sign-off run of the ECO and views
.. ============================================================================

Run 032: release 1.1, release sign-off run of the ECO and views
===============================================================

A clean clone of commit 13bb988 (13bb98804b88910eee34ecf0d6fee7fe8d54b58e)
in a folder beside the project's (so that the lock check reads the locked
limits), with an empty build folder, alone on the machine: beside it ran
only editing and short Python scripts. Its ``signoff/pending`` holds the
one project row ``eco-function-1250``, which names no check of the
sign-off command. In it, one after the other, on 2026-12-25:

1. ``make signoff SIGNOFF_BLOCKS=julier_bb_eco SIGNOFF_FLAGS=--release
   SIGNOFF_JOBS=4`` from 03:41:46 to 06:45:01. It rebuilt the 1.0.1 block
   from its sources, synthesis to GDS, in 16 min 35 s (to 03:58:21), and
   found its DEF and netlist equal to ``eco/base.sha256`` (run 022's
   files). It then ran the ECO stage on that database, the finish and the
   GDS (to 04:04:40), made the patched copy and synthesized it (to
   04:05:06), ran ``signoff run signoff/julier_bb_eco.toml -j 4
   --release`` to 06:17:06 (2 h 12 min), and then the ECO's project checks
   to 06:45:01. Make ended with exit 0.
2. ``make eco-views-check`` from 06:45:01 to 06:51:54: the views of the ECO
   database built again and compared with ``doc/views_manifest_1_1.tsv``.
   Exit 0.

Memory in use on the machine peaked at 28.5 GB of 47 GB (sampled every 30
s), at 05:03:48, within the sign-off command.

The 1.0.1 block's configuration (``julier_bb``) was not signed off in this
run: ``make eco-base-sources`` found its 76 source paths equal to commit
af9a7b9, and its rebuilt DEF and netlist are run 022's, so its release run
029 stands for the base. The ECO's DEF is byte for byte that of runs 030
and 031 (SHA-256 f66e44b05c2702c0...), and its netlist ``final.v`` that of
the release 1.1 manifest (3cea30bcfdbf0eb5...).

Release sign-off
----------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    6 of 6 items passed, 130 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 420 s
   PASS  grid         7 of 7 items passed, 537 s
   PASS  bench        18 of 18 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  crossings    15 of 15 items passed, 688 s
   PASS  placement    4 of 4 items passed, 756 s
   PASS  frozen       8 of 8 items passed, 765 s
           note: logic: frozen.except allows 6 changes
   PASS  coverage     3 of 3 items passed, 775 s
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  parasitics   3 of 3 items passed, 2749 s
   PASS  electrical   19 of 19 items passed, 2750 s
   PASS  macros       15 of 15 items passed, 2750 s
   PASS  slack        66 of 66 items passed, 2762 s
   PASS  corners      14 of 14 items passed, 2762 s
   PASS  power        6 of 6 items passed, 3165 s
   PASS  rtl          7 of 7 items passed, 3776 s
   PASS  ir           2 of 2 items passed, 4515 s
   PASS  routing      6 of 6 items passed, 5790 s
   PASS  constrained  26 of 26 items passed, 6081 s
   PASS  exceptions   3 of 3 items passed, 6081 s
   PASS  clocks       27 of 27 items passed, 6082 s
   PASS  sdc          32 of 32 items passed, 6083 s
   PASS  gatesim      24 of 24 items passed, 6332 s
   PASS  drc          3 of 3 items passed, 7818 s
   PASS  mutants      2 of 2 items passed, 7915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars applied (``release`` true in the report). Against run
031 the record check now judges: it found the ECO's 15 figures in
``runs/signoff.csv``, written by run 031, equal to this run's within their
bands, so the record was not renewed; that makes 30 checks that passed
against run 031's 29. Every figure equals run 031's:

=========================== ==========================================
figure                      run 032
=========================== ==========================================
setup slack at SS           +41.2 ps func, +39.6 ps capture, +437.1 ps
                            shift
hold slack at FF            +13.3 ps in every mode
frozen figures              cells added 17, removed 0, resized 0, moved
                            0; nets rerouted 40
static drop                 2.38% (16.7 mV)
power at TT                 101.2 mW, of which 54.4 mW in the SRAMs
routing, DRC                0 router violations; 0 judged markers on
                            114 of 570 windows
coverage                    98.96% of lines, 98.21% of branches
mutants                     27 of 30, 19 of 20 in control; survivors 11,
                            13, 20, 90
bench                       12 of 12 runs at 0.8888 ns; 1,360 FFT
                            cycles, window update in 10 cycles
gate simulation (sign-off)  24 of 24
synthesized cells           105,319 (the patched RTL resynthesized)
placed logic cells          114,585
wire length                 689,451 um
=========================== ==========================================

The bench's simulation time was 35.2 s (``rtl_simulation_s``), against
20.9 s in run 031, within the 40 s bar: with ``-j 4`` other checks ran
beside the bench (the design, grid and equivalence checks ended around it,
at 420, 537 and 595 s), and the figure is wall time.

Project checks
--------------

Every check passed, with the figures of run 031:

- ``eco-base-sources``: ``eco: 76 paths of the 1.0.1 block equal to
  af9a7b9...``.
- ``eco-check-routed``: core_clk insertion 275.9 ps in func and 303.1 ps in
  capture, skew 16.3 ps; smp_clk 224.7 and 259.6 ps, 11.1 ps; SLVT 0.59%;
  114,585 logic cells; utilization 55.88%; capture 0 unconstrained
  endpoints, setup +33.4 ps (core_clk) and +195.2 ps (smp_clk), hold at SS
  +38.4 and +41.3 ps; ``check_floorplan: 0 failed``.
- ``eco-paths``: the six worst-path sessions (one mode and corner each),
  0 misses; worst setup at SS +33.4 ps func and capture, +432.4 ps shift
  (core_clk); worst hold at FF +13.8 ps; through the ECO's cells setup
  +118.3 ps in func and capture and +4,074.3 ps in shift, hold +52.8 ps in
  every mode.
- ``check-faults``: each faulty input failed its check.
- ``eco-gatesim`` at 888.8 and 800 ps: scan (40 chains, 1,877 shift
  cycles), xcheck (resets held 40 ns) and occ passed at both.
- ``eco-gatesim-faults`` at both periods: 0 faults not caught.
- ``eco-unit``: every unit test passed, the slot tests 8 passed and 0
  failed, and the tests of survivors 19, 90 and 101 and of the released
  sequencer (``slot_released``) each passed on the RTL and failed on its
  mutant or on the 1.0.1 sequencer.
- ``eco-proofs``: the seven runs ended as expected; slot_every_question
  proved (2 s) and failing in frame 8 on the 1.0.1 sequencer, fft_answered
  proved (34 s).

Views
-----

``make eco-views-check``: ``views_check: PASS: the 21 files of
doc/views_manifest_1_1.tsv are built, byte for byte, and no other``, with
the ECO's ``final.v`` proved equal to the patched RTL before the views were
written.

Not run here: the 1.0.1 block's own sign-off (run 029 stands for it), and
``make eco-function-1250``, which fails on review row C15 and stands in
``signoff/pending``.
