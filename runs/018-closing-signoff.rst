.. ============================================================================
.. 018-closing-signoff.rst  Whole sign-off run of the final sources
.. ============================================================================

Run 018: whole sign-off run of the final sources
================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
023ec9d in a folder beside the project's (so that the lock check reads the
locked limits), with an empty pending list. Beside the first attempt ran the
function checks of run 017; beside the second, only the drawing of the
layout picture and the project's own scripts, run by hand on the same
database from 02:34 to 02:45.

The checkout was first made at 8eea259 and rebuilt every layout stage from
its sources, synthesis to GDS, in 17 minutes. That attempt's sign-off
command failed one check, crossings: in capture mode 2,424 crossings from
the raw resets had no entry, because the reset bypass entry had been cut
from the crossing list with a draft entry for the new reset views. The entry
was restored (023ec9d), the attempt was stopped, the checkout moved to
023ec9d, which changes no layout input, so no stage was redone, and the
whole command started again at 01:09.

Result
------

The second attempt had run 2 hours 23 minutes when the session had to land,
and was stopped then. Every check that had ended passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        66 of 66 items passed
   PASS  corners      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   frozen, rebuilt, antenna

DRC (44 of 114 windows done), mutants (12 runs done), clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not ended. The
run has no verdict, nothing is signed off by it, and runs/signoff.csv was
not written. Run 017 met both mutant bars on the same bench and RTL. The
whole command took 89 minutes in run 011, and run 015 had not ended after
2 h 47 min; in this one the gate-level simulations alone (96 runs of the
final and the synthesized netlist) ended 2 h 21 min in.

Figures
-------

Worst slack in the sign-off timing reports (the twenty paths listed in each
report, with the run's own extraction; estimate where a path touches an
SRAM):

.. code-block:: text

   mode     setup SS   setup FF   hold SS   hold FF   (ns)
   func     0.0412     0.2126     0.0379    0.0133
   shift    0.4371     0.6190     0.0379    0.0133
   capture  0.0392     0.2105     0.0379    0.0133

Before, in run 011 (the last run that recorded): setup +0.0156 ns and hold
-0.0020 ns, fixed by the ECO stage since (runs 012 and 013). Cells: 105,651
synthesized (106,021 in run 011), 114,568 placed with the ECO stage.

The project's checks on the same database (``make check-routed check-faults
gatesim gatesim-faults`` in the same checkout, all passing, exit 0):

.. code-block:: text

   check_clocks   func     core_clk  17398 sinks  max 275.9 ps  skew 16.3 ps
                  func     smp_clk    4951 sinks  max 224.7 ps  skew 11.1 ps
                  capture  core_clk               max 303.1 ps  skew 16.3 ps
                  capture  smp_clk                max 259.6 ps  skew 11.1 ps
                  PASS (limits 350 ps and 80 ps)
   check_cells    SLVT 672 cells, 0.59%; utilization 53.95% at the start,
                  55.88% in this database; PASS
   check_capture  core_clk +33.4 ps, smp_clk +195.2 ps setup; hold +38.4
                  and +41.3 ps; 0 unconstrained endpoints; PASS (estimate
                  where the path touches an SRAM)
   check_floorplan  0 failed; 40 chains, 23,294 flops, longest 599
   check-faults   every check fails on its faulty copy
   gatesim        scan: 40 chains, 1,877 shift cycles; xcheck: every
                  control output known from the second edge after reset;
                  occ: 24 captures of two full-width pulses (444 and 678 ps)
                  in each fast domain, no fast pulse in shift, the ring
                  domain on scan_clk in test mode at 1,030 clock pins
   gatesim-faults 18 faulty netlists, 0 faults not caught

Static drop, read from the run's voltage files (0.7 V supply): VDD 14.8 mV
(2.11%), VSS 16.7 mV (2.38%), against 2.5%.
