.. ============================================================================
.. 013-clean-signoff-after-eco.rst  Whole sign-off of a clean checkout after the ECO stage
.. ============================================================================

Run 013: sign-off of a clean checkout with the ECO stage
========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
fe5bac9 (a worktree outside the project folder) rebuilt the design from its
sources, synthesis to GDS with the ECO stage and the revised bump feed
points, in about 25 minutes, and then ran the whole sign-off command at
three jobs. Another whole run (run 015) shared the machine from the second
hour on. The run was stopped after 3 hours 10 minutes of sign-off, once
DRC had passed, so that run 015 had the machine; the checks still
outstanding then (mutants, levels, goals, faults and record) and the
project's own checks were not reached in this run, and no report.json or
figures file was written.

Every check that ended passed, except one: ir failed only because its
pending row no longer had anything to fail under.

.. code-block:: text

   N/A   frozen, lock (checkout outside the project folder), rebuilt, antenna
   PASS  size, structure, design, crossings, equiv, lvs, grid, placement,
         rtl, bench, coverage, electrical, parasitics, slack (66 of 66
         items), corners, power, macros, routing, exceptions, constrained,
         clocks, sdc, gatesim (24 of 24), drc
   FAIL  ir    2 of 3 items passed
               fail pending/drop/VSS: nothing fails under the pending row
               julier_bb:ir:drop/VSS: remove the row
               note: static, with ideal supplies: VDD at the 144 points of
               power.sources; VSS at the 115 points of power.sources

The worst instance voltages in that run's ir/VDD.voltage.csv and
ir/VSS.voltage.csv are 0.685367 V and 0.015863 V: a drop of 14.6 mV (2.09%)
on VDD and 15.9 mV (2.27%) on VSS, against 18.8 mV (2.69%) on VSS in run
011. Those two figures were read from the files, not from the check's
report.

What it decided: the hold misses, the unbuffered port and the VSS drop of
run 011 are closed on a database rebuilt from committed files, and the
pending rows for slack, electrical and ir were removed.
