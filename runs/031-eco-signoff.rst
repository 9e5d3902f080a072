.. ============================================================================
.. 031-eco-signoff.rst  Sign-off of the release 1.1 ECO database
.. ============================================================================

Run 031: sign-off of the release 1.1 ECO database
=================================================

The ECO database of run 030 was signed off with its own configuration,
``signoff/julier_bb_eco.toml``, on the sources of commit 346e285 with the
working tree of that commit, on 2026-12-25. ``make signoff
SIGNOFF_BLOCKS=julier_bb_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` found
the 1.0.1 base and the ECO's stages current (base check passed, no stage
ran again), made the patched copy from ``eco/rtl.patch``, ``tb.patch`` and
``tests.patch``, ran ``signoff run signoff/julier_bb_eco.toml -j 4
--record`` and then the ECO's project checks. It took 2 h 26 min, with at
most 20.5 GB in one process, and make ended with exit 0. This was not a
release run: the build folder held the base of run 029 and the ECO of run
030, and it was run in the session's second hour.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 511 s
           note: logic: frozen.except allows 6 changes
   PASS  bench        18 of 18 items passed, 636 s
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  slack        66 of 66 items passed, 3051 s
   PASS  mutants      2 of 2 items passed, 7114 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS julier_bb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the ECO database, against the 1.0.1 block of run 029:

=========================== ================== ==================
figure                      1.0.1 (run 029)    ECO (run 031)
=========================== ================== ==================
setup slack, SS             +39.2 ps           +39.6 ps
hold slack, FF              +13.3 ps           +13.3 ps
synthesized cells           105,643            105,319
placed logic cells          114,568            114,585
static drop                 2.38%              2.38%
power at TT                 101.2 mW           101.2 mW
wire length                 689,342 um         689,451 um
coverage, lines / branches  98.9% / 98.2%      98.96% / 98.21%
mutants                     26 of 30, 18 of 20 27 of 30, 19 of 20
bench in Verilator          23.5 s             20.9 s
=========================== ================== ==================

The synthesized count is that of each configuration's ``files.synth``: the
1.0.1 netlist and the patched RTL resynthesized. The ECO's frozen figures
are cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 40, within their goals (50, 70, 0, 60); the fillers taken
out and put back are not counted as cells. ``--record`` wrote the ECO's 15
rows into ``runs/signoff.csv`` below the 1.0.1 block's, which are
unchanged.

The mutant survivors are 11, 13, 20 and 90. Survivors 19 and 101 of the
earlier runs are caught by the new cases of the bench run starve, and no
new survivor appeared. Mutant 90 now rests on two proofs: it changes no
output while every pass-five question is answered in the next cycle
(fft_answered), and the fixed u_slot answers every question in the next
cycle (slot_every_question).

Project checks
--------------

Every check passed:

- ``eco-check-routed``: the clock, cell and capture figures of run 030 and
  ``check_floorplan: 0 failed`` on the ECO's DEF.
- ``eco-paths``: the six worst-path sessions and the six sessions of the
  paths through the ECO's cells passed, with the figures of run 030
  (+118.3 ps setup and +52.8 ps hold through the new cells).
- ``check-faults``: each of the eleven faulty inputs failed its check.
- ``eco-gatesim`` at 888.8 and 800 ps: scan (40 chains, 1,877 shift
  cycles), xcheck (resets held 40 ns) and occ passed at both, on the ECO's
  ``final.v``.
- ``eco-gatesim-faults`` at both periods: every fault failed its check, 0
  not caught.
- ``eco-unit``: every unit test, the slot tests (8 passed, 0 failed) and
  the tests of survivors 19, 90 and 101 and of the released sequencer
  (``slot_released``) passed.
- ``eco-proofs``: the seven runs ended as expected, slot_every_question
  proved in 1 s and fft_answered in 32 s.

Other runs of this session
--------------------------

A ``make -j3 ci`` on a clean clone of 346e285, with an empty home folder,
ended with exit 0 in 13 min 21 s: the base's lock, design and bench, and
the patched copy's design, bench, coverage and mutants, besides the flow
to placement, its equivalence, the early check and the floorplan and grade
checks.

``make eco-function-1250`` runs the patched copy's bench and coverage at
800 ps with the 1.25 GHz define. The bench run backpressure fails there
(review row C15), and the target stands in ``signoff/pending``:

.. code-block:: text

   ERROR 103892.3 ns: RX_DROPS 1, but 4 payload symbols are missing
   FIFO_ERRORS 04000000 with backpressure

``make eco-base-sources``, added after this run to the ECO's sign-off
scripts, compares the 1.0.1 block's 76 source paths (every stage input of
the flow, the RTL, bench, tests, constraints, design description and
sign-off configuration with its includes) with commit af9a7b9: ``git diff``
found no difference. With release 1.0's commit 89568a0 in its place it
fails, on 32 changed files.

Not run here: the release run of a clean clone, which release 1.1 still
needs, and ``make eco-views-check`` against ``doc/views_manifest_1_1.tsv``,
which run 030's database wrote.
