.. ============================================================================
.. 039-release-1.3.rst  Release 1.3: release sign-off run and views
.. ============================================================================

Run 039: release 1.3, release sign-off run and views of a clean clone
=====================================================================

A clean clone of commit fabf834 (fabf834773fd42d1f99943a507a8b856c5642a66)
in a folder beside the project's (so that the lock check reads the locked
limits), with an empty build folder and an empty ``signoff/pending``. In
it, one after the other, on 2026-12-26:

1. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` from 07:09:55
   to 08:56:09 (exit 0). It rebuilt every layout stage from the sources,
   synthesis to GDS, in 13 min 50 s (to 07:23:45), ran ``signoff run
   signoff/julier_bb.toml -j 4 --release`` from 07:23:46 to 08:50:05
   (1 h 26 min), and
   then the project's own checks (``check-routed``, ``check-faults``,
   ``gatesim``, ``gatesim-faults``).
2. ``make views-check`` from 08:21:19 to 08:24:28 (exit 0), started beside
   the sign-off once the layout was built, since it only reads the
   database: the routed netlist proved EQUIVALENT to the RTL (eqcheck exit
   0, proof 34 s), every feed point inside a supply pin, and the 21 views
   equal to ``doc/views_manifest.tsv`` byte for byte, with no other file.
3. The two commands of ``make doc-check`` (``doc/gen_pins.py`` and
   ``doc/gen_chains.py`` with ``--check``): both tables match the
   database. ``make doc-check`` itself, started at the same moment as
   the views, stopped when both makes wrote the synthesis stage's input
   list at once, and was not run again; the flow's files were not
   touched.

Beside it, in the project's folder on the same sources: the test command
on a clean clone of fabf834 with an empty HOME (``.ci/run``, passed in
12 min 51 s, during the layout stages), ``make unit`` (passed in 11 min,
to 07:23), ``make proofs`` (26 of 26 in 18 min, ``fft_symbol_m`` proved
in 985 s) and, from 07:50, once the bench and coverage checks had passed,
``make function-1250`` (07:50 to 07:57, exit 0: bench 18 of 18 items,
coverage 98.78% and 98.04%, mutants 26 of 30 and 19 of 20 at 0.800 ns,
survivors 10, 12, 19, 20 and 90, bench 29.8 s). Memory was not sampled.

The rebuilt DEF and netlist are those of run 038 byte for byte (SHA-256
0ee94e378a6cc2e6... and 09b8b2928ca79e77...).

Release sign-off
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    15 of 15 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  placement    4 of 4 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 1298 s
   PASS  equiv        6 of 6 items passed, 1301 s
   PASS  bench        18 of 18 items passed, 1306 s
   PASS  coverage     3 of 3 items passed, 1362 s
   PASS  electrical   19 of 19 items passed, 1653 s
   PASS  parasitics   3 of 3 items passed, 1658 s
   PASS  corners      14 of 14 items passed, 1667 s
   PASS  slack        66 of 66 items passed, 1668 s
   PASS  macros       15 of 15 items passed, 1929 s
   PASS  power        6 of 6 items passed, 3309 s
   PASS  constrained  26 of 26 items passed, 3568 s
   PASS  exceptions   3 of 3 items passed, 3568 s
   PASS  clocks       27 of 27 items passed, 3568 s
   PASS  sdc          32 of 32 items passed, 3569 s
   PASS  routing      6 of 6 items passed, 3925 s
   PASS  ir           2 of 2 items passed, 3957 s
   PASS  gatesim      24 of 24 items passed, 4302 s
   PASS  drc          3 of 3 items passed, 4866 s
   PASS  mutants      2 of 2 items passed, 5178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The report marks the run as a release (``"release": true``, nothing not
run). The record check compared the 15 figures of ``runs/signoff.csv``
(written by run 038) with this run's and found each equal, so the record
was not renewed. The bench ran its twelve runs in 22.0 s at ``core_clk``
0.8888 ns. The mutant check caught 26 of 30 (bar 85%) and 19 of 20 in
control (bar 70%), with survivors 10, 12, 19, 20 and 90; mutant 16 is
caught again by the starve run's pilot edge (review row P3).

.. code-block:: text

   figure                          run 038      run 039
   setup slack SS func/capt/shift  +40.3/+38.7/+415.9 ps  the same
   hold slack FF, every mode       +12.9 ps     +12.9 ps
   static drop VSS / VDD           2.33 / 2.10% the same
   power, workload at TT           101.25 mW    101.25 mW
   coverage lines / branches       98.78 / 98.04%  98.78 / 98.04%
   mutants                         25 of 30     26 of 30, 19 of 20
   placed logic cells              114,061      114,061
   DRC markers not judged          78,086       78,086

Nothing else failed, and nothing was left unchecked beyond the notes of
the sign-off report (DRC on 114 of 570 windows, black-box SRAMs, static
drop, LVS by tracing).
