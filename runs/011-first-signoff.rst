.. ============================================================================
.. 011-first-signoff.rst  First whole sign-off run in three modes
.. ============================================================================

Run 011: first whole sign-off run
=================================

``make signoff`` on a clean checkout of commit 0a433f0 rebuilt the design
from its sources (synthesis to GDS) and ran the whole sign-off command at
three jobs, then the project's own checks. The run took 89 minutes.
runs/signoff.csv holds its recorded figures.

Verdict: SIGNOFF FAIL, 22 checks passed. Excerpts of the sign-off report:

.. code-block:: text

   PASS  size, structure, design, crossings, equiv, grid, lvs, placement,
         parasitics, corners, macros, coverage, routing, gatesim, clocks,
         exceptions, sdc, drc, goals (and the rest of the 22)
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer
                      or pad between: smp_rst_n
   FAIL  slack        fail hold/func/FF: -0.00016 ns, ring_in_data[4] to
                      u_ring.in_data[4]; fail hold/shift/FF: -0.002005 ns,
                      scan_in[3] to u_dft.u_kernel.u_slot_2.low_product[18]/SI;
                      fail hold/capture/FF: -0.000517 ns, ring_in_data[4]
   FAIL  ir           fail drop/VSS: 2.6917 % (at most 2.5), 18.8 mV at
                      clkbuf_leaf_362 (128.682, 162.54)
   FAIL  bench        two pending rows under which nothing fails any more
   OPEN  mutants      24 of 30 caught (2 others proved equivalent); control
                      17 of 20
   figures: setup slack +15.6 ps (capture, SS), power 101.5 mW, wire
            length 690,159 um, DRC 0 violations in 114 of 570 windows

The project's checks on the same database: insertion delay with the
controllers 285.7 ps func and 309.9 ps capture on core_clk, 219.5 and 246.7
ps on smp_clk, skew 23.0 and 7.6 ps, SLVT 0.72%, starting utilization
53.96%, capture timing +13.9 ps (core_clk) and +142.9 ps (smp_clk) with no
unconstrained endpoint, 40 chains with at most 598 flops, scan shift
through every chain, known control outputs after reset and both clock
controllers in the four-state simulation of the final netlist; every fault
of check-faults and gatesim-faults failed as it must. The floorplan check
failed on the two lower macros of the stacked pairs, which stand two tracks
below their upper macros on purpose; a later commit lets the check allow
that gap.

What decided the next steps: the hold misses (at most 2.0 ps) lie on port
and scan-in paths that repair at global route left within its margin, so a
hold ECO on the routed, extracted database was added. The unbuffered port
came from setup repair at placement, which left two reset synchronizer
flops on smp_rst_n beside the new buffer. The VSS drop came from the feed
points: with the bump columns midway between VDD straps, each VSS pad
covered only one VSS strap.
