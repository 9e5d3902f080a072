.. ============================================================================
.. 034-release-1.2-eco.rst  Release 1.2 ECO on the release 1.1 database
.. ============================================================================

Run 034: release 1.2 ECO on the release 1.1 database
====================================================

The ECO stage ``flow/eco_1_2.tcl`` ran on the routed release 1.1 database
(``build/eco/final.odb``, whose DEF and netlist are those of runs 030 to
032 byte for byte, ``eco/1_2/base.sha256``), on 2026-12-25, with the
working tree of commit 402f727 and ``make eco12-layout eco12
eco12-equivalence eco12-paths eco12-check-routed eco12-gatesim``. A second
layout run gave a byte-identical ``route_eco.def`` and change report. The
sign-off command then ran on the result in two parts with ``--record``:
every check but the function group (82 min), and after the bench cases
were final the function group with design and goals. Neither part is a
release run.

The stage
---------

The deadline term changes arithmetic, so it could not be a change of single
gates. The stage reads the fan-in cone of the ``deadline_cycles`` data
inputs from the flow's synthesis of the 1.2 RTL (``flow/eco_1_2_cones.py``)
and builds it as new cells on free sites beside their logic, connected to
the base registers' outputs. The old term's 51 cells fed nothing else and
were removed, each listed in the change report. C14 takes the cones of
its four new registers the same way (27 cells), and 8 gates by hand gate
u_slot's loads of the question and add the drop. Every base cell, 1.1's
ECO cells included, was fixed and checked unchanged, fillers came out only
under new cells, and only the nets on new or removed cells were routed
again.

.. code-block:: text

   cells_added 165      (126 deadline term, of which 20 from repair of new cells; 35 for C14; 4 flops)
   cells_removed 51     (the old deadline term)
   cells_resized 0
   fillers_removed 464
   nets_rerouted 254    (the stage's count; 320 by the sign-off figure)

Without repair the copied cone missed setup by 95.6 ps (the ``engine_m``
decode into a ripple of full adders). The repair worked with every base
cell and net held, so it sized and restructured new cells only. The four
flops are scan flops of core_clk, each ahead of a u_slot flop on an
ungated leaf of the tree, in chains 19 and 20, which now hold 600 flops
each. ``doc/scan_chains_1_2.rst`` is generated from the 1.2 netlist.

Results
-------

.. code-block:: text

   equivalence of final.v: pass, equivalent; proof 61 s   (make eco12-equivalence)
   worst setup slack through the ECO's cells 37.5 ps      (func and capture at ss; shift +4,010.3 ps)
   worst hold slack through the ECO's cells 23.3 ps       (every mode at ff)
   check_clocks: PASS  core_clk 275.9 / 303.1 ps, skew 16.3 ps, 17,402 sinks
   check_cells: PASS   114,699 logic cells, 105,120 in the 1.2 netlist, SLVT 0.59%, 55.91%
   check_floorplan: 0 failed   40 chains, 23,298 flops, longest 600
   gatesim scan, xcheck, occ: PASS at 888.8 and 800 ps

The sign-off command's part without the function group:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 641 s
           note: logic: frozen.except allows 37 changes
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 51 changes
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  slack        66 of 66 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 2915 s
   PASS  drc          3 of 3 items passed, 4912 s
   ERROR goals        6 of 8 items passed, 0 s
   figures: synth_cells=1.0511e+05 ... power_mw=101.22 setup_slack_ns=0.038884 hold_slack_ns=0.013329
   SIGNOFF FAIL julier_bb_eco_1_2 (not signed off): 24 passed; failed: goals; not run: bench, coverage, mutants, gatesim

The two goals that failed are the bench's figures, which that part did not
measure; the ECO's goals (cells added at most 200, removed at most 61,
resized 0, moved 0, nets rerouted at most 400) passed. The whole design's
worst paths are those of release 1.1: core_clk setup +33.4 ps in u_eq,
hold +13.8 ps in u_fft.

The function part, after the bench cases were final (``signoff run
signoff/julier_bb_eco_1_2.toml -j 4 --record --only
design,bench,coverage,mutants,gatesim,goals``, 45 min, with a local CI run
beside it):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 282 s     (rtl_simulation_s 34.2 under load)
   PASS  coverage     3 of 3 items passed, 298 s       (98.97% lines, 98.23% branches)
   PASS  gatesim      24 of 24 items passed, 2331 s
   PASS  mutants      2 of 2 items passed, 2717 s      (27 of 30, 19 of 20; survivors 11, 13, 20, 90)
   ERROR goals        2 of 8 items passed, 0 s         (the layout figures, not measured in this part)

``make eco12-function-1250`` (bench, coverage and mutants at 0.800 ns with
the 1.25 GHz define) passed: 18 of 18, 98.97% and 98.23%, 27 of 30 and
19 of 20 with the same survivors, so no new survivor needs an answer.
``make eco12-unit eco12-proofs`` passed on the copy, and ``make
eco12-views-manifest`` built the 21 views of the 1.2 database, proved its
``final.v`` equal to the 1.2 RTL and wrote ``doc/views_manifest_1_2.tsv``.
``make eco12-base-sources`` found the 76 paths of the 1.0.1 block equal to
af9a7b9 and the 9 files of the 1.1 ECO equal to 13bb988.

``make eco12-gatesim-faults`` then caught every fault at 888.8 and 800 ps
(20 at each period, 0 not caught), and ``make check-faults`` saw each
check fail on its faulty copy. Not done here: a whole sign-off run in one
piece;
the stage's own check that no base cell moved was not seen to fail on a bad
input.
