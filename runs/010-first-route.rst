.. ============================================================================
.. 010-first-route.rst  First routed database, tree repair in every mode
.. ============================================================================

Run 010: first routed database
==============================

The frozen RTL (commit fb70386: the payload port's reset and symbol count,
and the written-register copy after a ring reset) went from synthesis to
GDS with the scripts of commit 0a433f0, in build/flow of the working tree.
The whole flow took 7 min 50 s from the floorplan, at 6 threads (8 for the
router).

The first attempt stopped in detailed routing (DRT-0073): with the SRAMs
flush against the core's north edge, their M4 pins lay 12 nm off the M4
tracks, and 1,357 SRAM pins had no access point. The route of the trial
tree had passed only because that floorplan left the macros 0.3 um lower.
With the macros snapped to the track grid, the second attempt routed with
243 markers: 230 at the converter ports, whose shapes touched the notch's
inner edges, which the router takes as an obstruction; 4 where stacked
macros and abutting columns met with a 20 nm sliver; and 9 off-track ports.
The floorplan now puts every port on its track, stands the notch's ports two
tracks inside the die, keeps stacked macros two tracks apart and abuts
columns exactly. The third attempt routed with no marker.

Figures (ps) by stage, at ss for setup and at ff for hold:

=============================== ========= ========= ========= =========
figure                          placed    tree      routed    target
=============================== ========= ========= ========= =========
setup core_clk, func            met       +17.4     +17.3     0
setup core_clk, capture         met       +12.8     +13.9     0
setup smp_clk                   met       met       +142.9    0
hold, worst mode                met       +10.0     -1.8      0
global route overflow (edges)                       6
router markers                                      0
=============================== ========= ========= ========= =========

The routed figures read extracted wires (the platform's RC rules). The
hold figure of -1.8 ps is the flow's worst over its three modes at ff; the
sign-off run of the same sources judges it. Global routing left 6
overflowing gcell edges, which detailed routing resolved without a marker.

Routed checks on this database (make check-routed):

=============================== ====================== ==========
figure                          measured               limit
=============================== ====================== ==========
core_clk insertion, func/capt.  285.7 / 309.9 ps max   350 ps
smp_clk insertion, func/capt.   219.5 / 246.7 ps max   350 ps
skew core_clk / smp_clk         23.0 / 7.6 ps          80 ps
SLVT share                      0.72% of 114,579       32%
starting utilization            53.96%                 54%
routed utilization              56.06%
capture wns core / smp          +13.9 / +142.9 ps      0
unconstrained endpoints         0                      0
scan chains                     40, longest 598        600
=============================== ====================== ==========
