.. ============================================================================
.. 004-controllers-and-trial-tree.rst  Controller placement and trial tree
.. ============================================================================

Run 004: clock controllers and the trial tree
=============================================

The trial clock tree was built on the placed database of run 003c and
measured by a report that counts the clock pins of flops and SRAMs only:
clock gates, muxes and tree buffers are not counted, nor the controllers'
own flops, which run on the master clock ahead of the controller and feed
only its pulse gate. Arrivals are late ones at SS from the clock port, so
they include the controller. Functional mode (test_mode and scan_en at 0)
passes one mux, and capture (test_mode at 1) the pulse gate and both muxes.

The first tree gave the sample clock 347.5 ps of mean insertion and 362.4 ps
at its latest register. Placement had drawn the sample controller toward
the scan_clk port on the south edge, about 190 um from smp_clk on the
notch's south inner edge:

::

    OCC u_occ_smp.u_mode_mux.u_mux     AO22x2_ASAP7_75t_L   154.0    10.8
    PIN smp_clk                                             246.7   108.7

Each controller's cells now move, after global placement, to the core's
edge beside their own clock port (2 um inside), and legalization finds
their rows. That took 113 ps off the sample clock. In capture mode the
core clock still reached 379.1 ps at its latest register, because the pulse
gate (an RVT ICGx1) and the shift mux (an RVT AO22x2) add about 55 ps ahead
of the tree. The trial tree now gives these three cells of each controller
the SLVT flavour, and the pulse gate size x4, which took 26 ps off.

The table gives insertion delay and skew (latest less earliest sink) in ps,
against 350 and 80 ps (design review R4).

============================= ============ ============ ============
figure                        first tree   controllers  SLVT gates
============================= ============ ============ ============
core_clk func, mean / max     290 / 317    299 / 324    293 / 319
core_clk func, skew           33           30           31
smp_clk func, mean / max      348 / 362    235 / 241    229 / 235
smp_clk func, skew            19           9            10
core_clk capture, mean / max  344 / 371    354 / 379    328 / 353
smp_clk capture, mean / max   358 / 365    283 / 289    257 / 263
SLVT share of cells           0.55%        0.50%        0.51%
============================= ============ ============ ============

The first tree's column counted the controllers' own flops, which also
raised its capture skew to 79 ps. In functional mode both clocks meet R4.
In capture the core clock's latest register misses 350 ps by about 3 ps.

The tree was followed by no timing repair. The flow's constraints leave
test_mode free, so after the tree a path can be launched through the
controller's capture branch and captured through its functional one, a
pairing that no mode has: the merged view read core_clk at -29.2 ps where
the functional constraints, read alone on the same database, read +25.0 ps
(smp_clk +113.6 ps in both). Repair after the tree must therefore work in
each mode's own view, not in the merged one.

Read with the functional constraints, the same database also showed
-463.9 ps on paths from core_rst_n into data registers such as
u_eq.eq_done. In functional mode the reset synchronizer's test bypass is
off, but synthesis maps its mux to the hazard-free form with a consensus
term (an OA222x2 computing (s | a)(!s | b)(a | b)), whose last term case
analysis on test_mode cannot block. The clock mux had the same fault until
it was built from cells, and the bypass mux needs the same.
