.. ============================================================================
.. 019-closing-signoff-pass.rst  Whole sign-off run of the final sources
.. ============================================================================

Run 019: whole sign-off run of the final sources, SIGNOFF PASS
==============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on a clean checkout
of commit 00dd790 in a folder beside the project's (so that the lock check
reads the locked limits), with an empty build folder and an empty pending
list, started at 03:49 and alone on the machine: beside it ran only editing,
Python scripts on the DEF, and from 05:34 to 05:43 one ``make views`` on
its routed database with two threads (run 020). Four jobs instead of the
Makefile's three: the machine's 47 GB held the run with at most 23.9 GB in
use (sampled every 30 s).

Commit 00dd790 differs from 023ec9d, the sources of run 018, only in run
records, the README and a model probe (``model/cut_pilot.py``); no input
of a layout stage or of the sign-off configuration changed. Every stage was
rebuilt from the sources, synthesis to GDS, in 18 minutes, and gave a DEF
and a netlist identical, byte for byte, to those of run 018 (SHA-256
be2e9f78... and f84e9f4a...), because every stage pins its thread count.

Result
------

The sign-off command ended after 3 hours 2 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 126 s
   PASS  structure    6 of 6 items passed, 167 s
   PASS  design       14 of 14 items passed, 174 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 989 s
   PASS  crossings    15 of 15 items passed, 1239 s
   PASS  lvs          7 of 7 items passed, 1403 s
   PASS  grid         7 of 7 items passed, 1440 s
   PASS  bench        18 of 18 items passed, 3328 s
   PASS  rtl          7 of 7 items passed, 4072 s
   PASS  power        6 of 6 items passed, 4212 s
   PASS  coverage     3 of 3 items passed, 5025 s
   PASS  electrical   19 of 19 items passed, 5210 s
   PASS  parasitics   3 of 3 items passed, 5213 s
   PASS  slack        66 of 66 items passed, 5231 s
   PASS  corners      14 of 14 items passed, 5231 s
   PASS  macros       15 of 15 items passed, 5334 s
   PASS  ir           2 of 2 items passed, 5550 s
   PASS  routing      6 of 6 items passed, 8301 s
   PASS  gatesim      24 of 24 items passed, 9160 s
   PASS  exceptions   3 of 3 items passed, 9566 s
   PASS  constrained  26 of 26 items passed, 9568 s
   PASS  clocks       27 of 27 items passed, 9569 s
   PASS  sdc          32 of 32 items passed, 9570 s
   PASS  drc          3 of 3 items passed, 10501 s
   PASS  mutants      2 of 2 items passed, 10912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS julier_bb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The notes that the command printed, each a limit of what it judged:

.. code-block:: text

   size      the design has 105391 of the 214000 cells planned
   crossings mode shift only shifts scan chains, and was not searched;
             listed with a reason, and not verified: other/core_rst_n,
             other/*; structure only: Gray coding, pulse widths and the
             data's stability are left to the bench
   lvs, drc  black boxes with no layout, taken as their LEF pins:
             fakeram7_256x32, fakeram_256x128, fakeram_256x64; asap7 has no
             LVS deck: the GDS's metal and vias were traced to the cells'
             pins, and no device was extracted
   equiv,rtl compared only with scan_en = 0, test_mode = 0; scan_out not
             compared; rtl: 1715 of 70753 compare points rest on 20000
             random cycles (u_corr.g_level[2].sum_imag...)
   power     activity from a run without cell delays (no glitch power);
             the SRAMs' power is only what Liberty and power.macro_mw
             state, so power and IR drop are estimates
   slack     paths that touch the SRAMs are estimates: their timing views
             are typical only
   corners   one set of RC rules serves the slow and the fast corner
   ir        static, with ideal supplies: VDD at the 144 points of
             power.sources; VSS at the 115 points
   routing   nets with a non-default rule were held to the LEF's spacing
   sdc       the design's flow.sdc names constraints/flow.sdc, which the
             main [[mode]] does not list
   drc       the deck ran on 114 of the die's 570 windows; 77423 markers
             lie in 16 rules that stock blocks break too, and are not judged
   mutants   survivors 11, 13, 19, 20 (all) and 90, 101 (control): 26 of
             30 and 18 of 20 caught, the same survivors as run 017

Figures
-------

``runs/signoff.csv`` is this run's, written by ``--record``. Worst slack of
the sign-off timing (report.json, ns; estimate where a path touches an
SRAM):

.. code-block:: text

   mode     setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func     0.0412     0.1569     0.2126     0.0379    0.0227    0.0133
   shift    0.4371     0.5552     0.6190     0.0379    0.0227    0.0133
   capture  0.0392     0.1538     0.2105     0.0379    0.0227    0.0133

Before, in run 011 (the last run that had recorded): setup +0.0156 ns and
hold -0.0020 ns; run 018 had the same database and the same slack, with no
verdict. Other figures: power 101.2 mW in the workload at TT, of which
54.4 mW in the SRAMs (estimate; run 011: 101.5 mW), static drop VSS 2.38%
(16.7 mV) and VDD 2.11% (14.8 mV, from its voltage file), 0 router
violations, 0 judged DRC markers, coverage 98.9% of lines and 98.2% of
branches, 105,643 synthesized cells by the command's count (105,651 by the
project's), 114,568 placed, wire 689,342 um, 40 exceptions.

The project's checks
--------------------

``make`` then ran the project's own checks on the same database
(``check-routed check-faults gatesim gatesim-faults``), each passing:

.. code-block:: text

   check_clocks   func     core_clk  17398 sinks  max 275.9 ps  skew 16.3 ps
                  func     smp_clk    4951 sinks  max 224.7 ps  skew 11.1 ps
                  capture  core_clk               max 303.1 ps  skew 16.3 ps
                  capture  smp_clk                max 259.6 ps  skew 11.1 ps
                  PASS (limits 350 ps and 80 ps)
   check_cells    SLVT 672 of 114568 cells, 0.59%; utilization 53.95% at
                  the start, 55.88% in this database; PASS
   check_capture  core_clk +33.4 ps, smp_clk +195.2 ps setup; hold +38.4
                  and +41.3 ps; 0 unconstrained endpoints; PASS
   check_floorplan  0 failed; 40 chains, 23,294 flops, longest 599
   check-faults   every check fails on its faulty copy
   gatesim        scan: 40 chains, 1,877 shift cycles, capture unloaded;
                  xcheck: every control output known from the second edge
                  after reset; occ: 24 captures of two pulses in each fast
                  domain, ring domain on scan_clk in test mode at 1,030
                  clock pins (excerpt in run 020)
   gatesim-faults 18 faulty netlists, 0 faults not caught

The whole ``make signoff`` ended with exit 0 at 07:18, 3 hours 29 minutes
after it started.
