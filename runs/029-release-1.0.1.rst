.. ============================================================================
.. 029-release-1.0.1.rst  Release 1.0.1: release sign-off run and views
.. ============================================================================

Run 029: release 1.0.1, release sign-off run and views of a clean checkout
==========================================================================

A clean clone of commit af9a7b9 (af9a7b90e94df7a1f5e5781122f8dce6511f622e)
in a folder beside the project's (so that the lock check reads the locked
limits), with an empty build folder and an empty pending list, alone on the
machine: beside it ran only editing and short Python scripts. In it, one
after the other, on 2026-12-24:

1. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` from 18:51:54 to
   21:24:53. It rebuilt every layout stage from the sources, synthesis to
   GDS, in 18 min 49 s (to 19:10:43), ran ``signoff run
   signoff/julier_bb.toml -j 4 --release`` from 19:10:44 to 21:15:42
   (2 h 5 min), and then the project's own checks (``check-routed``,
   ``check-faults``, ``gatesim``, ``gatesim-faults``) to 21:24:53. Make
   ended with exit 0.
2. ``make views-check`` from 21:24:53 to 21:30:50: the views built again
   from the same database and compared with ``doc/views_manifest.tsv``.
   Exit 0.

Memory in use peaked at 23.9 GB of 47 GB (sampled every 30 s), at 20:33:57,
within the sign-off command.

Commit af9a7b9 differs from 89568a0, the sources of release 1.0, in the
bench (both grades' periods, review row G1), the constraints (the
``core_clk`` period in the grade's file and every derived figure computed
from it, G2), the flow (the grade variable, its settings and stamps
relative to the build folder, G3), the views scripts (H2, H4, H5), the
project's checks (H3), the unit tests and proofs of the mutant survivors
(H6, H7) and the sign-off configuration (the design description and the
grade as variables). No RTL file differs. The rebuilt DEF and netlist are
byte for byte those of run 022 (SHA-256 be2e9f78868dd9cf... and
f84e9f4a5a494666...), as in run 028.

Release sign-off
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 119 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  crossings    15 of 15 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 662 s
   PASS  bench        18 of 18 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 969 s
   PASS  placement    4 of 4 items passed, 1462 s
   PASS  rtl          7 of 7 items passed, 2197 s
   PASS  macros       15 of 15 items passed, 3409 s
   PASS  power        6 of 6 items passed, 3469 s
   PASS  parasitics   3 of 3 items passed, 3910 s
   PASS  electrical   19 of 19 items passed, 3911 s
   PASS  slack        66 of 66 items passed, 3922 s
   PASS  corners      14 of 14 items passed, 3922 s
   PASS  ir           2 of 2 items passed, 4069 s
   PASS  routing      6 of 6 items passed, 5800 s
   PASS  gatesim      24 of 24 items passed, 6413 s
   PASS  constrained  26 of 26 items passed, 6806 s
   PASS  clocks       27 of 27 items passed, 6807 s
   PASS  exceptions   3 of 3 items passed, 6807 s
   PASS  sdc          32 of 32 items passed, 6808 s
   PASS  drc          3 of 3 items passed, 7149 s
   PASS  mutants      2 of 2 items passed, 7496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The report marks the run as a release (``"release": true``, nothing not
run). The record check compared the 17 figures of ``runs/signoff.csv``
(written by run 019) with this run's and found each equal, so no figure
moved and the record was not renewed. The bench ran its twelve runs at
``core_clk`` 0.8888 ns (the power check: the workload runs ``core_clk`` at
0.888 ns and func signs it off at 0.8888 ns). The notes are those of run
022 (the SRAMs as black boxes in LVS and DRC, 114 of 570 DRC windows,
77,423 markers in 16 rules that stock blocks break too, static drop with
ideal supplies at the 144 VDD and 115 VSS points of
``signoff/power_sources.toml``, SRAM paths and power as estimates, 1,715 of
70,753 RTL compare points on random cycles, equivalence with ``scan_en``
and ``test_mode`` at 0), with the same survivors under the same numbers:

.. code-block:: text

   mutants   all 26 of 30 (86.7%, bar 85%), 2 others proved equivalent;
             control 18 of 20 (90%, bar 70%); survivors 11, 13, 19, 20
             (all) and 90, 101 (control)

Figures (report.json; estimate where a path or cell belongs to an SRAM),
equal to run 022's:

.. code-block:: text

   mode     setup SS   setup TT   setup FF   hold SS   hold TT   hold FF   (ns)
   func     0.04116    0.15687    0.21262    0.03788   0.02265   0.01333
   shift    0.43707    0.55520    0.61896    0.03788   0.02265   0.01333
   capture  0.03922    0.15382    0.21047    0.03788   0.02265   0.01333

   drop     VDD 2.1136% (14.8 mV), VSS 2.3789% (16.7 mV)
   power    101.21 mW, of which 54.42 mW in the SRAMs, 12.50 mW clock
   coverage 98.91% of lines, 98.15% of branches
   bench    12 runs pass; 1,360 FFT cycles, window update 10 cycles
   size     105,643 synthesized cells, 114,568 placed, wire 689,342 um

The project's checks
--------------------

``check-routed`` passed with run 022's figures:

.. code-block:: text

   mode     clock      sinks  timed   min ps  mean ps   max ps  skew ps
   func     core_clk   17398  17398    259.6    266.2    275.9     16.3
   func     smp_clk     4951   4951    213.6    220.2    224.7     11.1
   capture  core_clk   17398  17398    286.7    293.4    303.1     16.3
   capture  smp_clk     4951   4951    248.5    255.0    259.6     11.1

   SLVT 672 of 114,568 logic cells (0.59%); utilization at the start 53.95%,
   with the ECO stage 55.88%

   clock     endpoints   wns ps     tns ps violating   hold ps unconstrained
   core_clk      35484     33.4        0.0         0      38.4             0
   smp_clk        9900    195.2        0.0         0      41.3             0

   ok   utilization   cells and macros 55.9% of 45600 um2 (target 54.0%,
                      52.0% to 58.0%), with taps 56.2%

The floorplan check's utilization band is now taken from the grade's
starting target (``GRADE_UTILIZATION`` of ``flow/grade_1125.mk``, 54.0):
from 2 points below it to 4 above, 52% to 58% for this block as before.
After the run, in the same checkout, ``make check-floorplan
FLOW_CHECK_DEF=build/flow/final.def`` failed with ``GRADE_UTILIZATION=50.0``
(band 48% to 54%: ``FAIL utilization cells and macros 55.9%``) and with
``GRADE_UTILIZATION`` empty (``FAIL utilization the grade's starting
utilization is empty, not a finite number``), and passed without either.

``check-faults`` passed: each of its eleven faulty inputs failed its check
as it must (among them the INF and NaN faults of review row H3). ``gatesim``
passed on ``final.v`` at 888.8 ps: 40 chains shifted through (1,877 shift
cycles), every control output known from the second edge after reset, both
clock controllers with 24 captures of two pulses. ``gatesim-faults`` caught
each of its 20 faults.

Views
-----

``make views-check`` proved ``final.v`` equal to the RTL (the equivalence
checker found them equivalent, exit 0), found all 259 feed points of
``signoff/power_sources.toml`` inside a supply pin of their net in the
abstract (VDD 144 in 24 ports, VSS 115 in 20 ports), wrote the capture and
scan-enable reports (every one passing), and compared the 21 files with
the committed manifest:

.. code-block:: text

   views_manifest: julier_bb.v is the netlist proved equal to the RTL (f84e9f4a5a494666)
   views_manifest: 21 files in build/views/MANIFEST.tsv
   views_check: PASS: the 21 files of doc/views_manifest.tsv are built, byte for byte, and no other

So the views of release 1.0.1 are those of ``doc/views_manifest.tsv`` as
committed in f2ca9f9 (run 028's build), and a rebuild from af9a7b9 gives
them again, byte for byte.

Not run here: ``make proofs`` (it fails on review row C12, run 027),
``make unit`` (run 028 on the same RTL and tests), ``make views-faults``
(run 028) and ``make paths``.
