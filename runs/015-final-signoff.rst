.. ============================================================================
.. 015-final-signoff.rst  Whole sign-off run of the final sources
.. ============================================================================

Run 015: whole sign-off run of the final sources
================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project folder at commit
d321ab7, where the pending list is empty. The flow's stages were already
built in this folder from the same layout sources, so none was redone, and
the sign-off command started at once, at three jobs. Run 013 shared the
machine for its first 80 minutes.

.. code-block:: text

   PASS  lock, size, design, structure, placement, lvs, equiv, crossings, grid, bench, rtl, power, coverage, ir, macros, parasitics, electrical, slack (66 of 66 items), corners, routing, gatesim (24 of 24) and exceptions
   N/A   frozen, rebuilt, antenna

The run had not ended when the session's time ran out, 2 hours 47 minutes
into the sign-off command; it was still running constrained, clocks, sdc, drc, mutants, levels, goals, faults and record, and the project's scripts after it. Those were not
judged in this run, no verdict line was printed, and no figures were
recorded. Run 013 passed constrained, clocks, sdc and drc on the same
layout sources, and run 014 passed the mutant bars on the same bench.

The project's checks ran on the same database (``make check-routed``, run
by hand beside the sign-off command):

.. code-block:: text

   check_clocks   func     core_clk  17377 sinks  max 285.6 ps  skew 23.0 ps
                  func     smp_clk    4937 sinks  max 219.5 ps  skew  7.6 ps
                  capture  core_clk               max 309.8 ps  skew 23.0 ps
                  capture  smp_clk                max 246.7 ps  skew  7.6 ps
                  PASS (limits 350 ps and 80 ps)
   check_cells    SLVT 0.72% of 114,877 logic cells; utilization 53.96% at
                  the start, 56.11% in this database; PASS
   check_capture  core_clk +13.8 ps, smp_clk +142.9 ps setup; hold +35.1
                  and +49.8 ps; 0 unconstrained endpoints; PASS
   check_floorplan  0 failed; 40 chains, 23,078 flops, longest 598
