.. ============================================================================
.. 008-final-placement-and-tree.rst  Placement and trial tree, last scripts
.. ============================================================================

Run 008: placement and trial tree with the last scripts
=======================================================

The scripts as they stand (runs 003 to 007) were run from synthesis to the
trial tree on the RTL of 07:26. make place took 80 s at 6 threads, the
tree 41 s, and the placed netlist was proved equal to the RTL (proof 27 s).
Before setup repair the worst slack was -9.9 ps.

Worst setup slack (ps) by capturing clock and port interface at SS with
OCV, scan flops and clock gates. The merged column reads the flow's own
constraints, the functional one the functional constraints alone, both on
the database of the trial tree without repair after it.

=================== =========== ============ ============ =========
figure              placed      tree merged  tree func    target
=================== =========== ============ ============ =========
core_clk            +31.0       +15.3        +15.3        -44
smp_clk             +161.6      +149.7       +149.7       -68
s_axis in           +102.6      +33.9        +71.9        0
m_axis out          +126.6      +87.0        +87.0        0
cnv_rx in           +500.0      +473.3       +481.4       0
cnv_tx out          +443.5      +410.4       +410.4       0
bounded paths       +192.3      +103.0       -388.3       0
hold                -2.1        -39.7        -23.7        0
=================== =========== ============ ============ =========

The functional view's bounded paths run from core_rst_n past the reset
synchronizer's bypass into data registers (run 004): synthesis builds the
bypass mux with a consensus term, which case analysis on test_mode cannot
block. That is for the RTL to mend. Hold was not repaired after the tree.

Insertion delay and skew (ps), counted as in run 004.

=================== ======= ======= ======= ======= =========
clock and mode      sinks   mean    max     skew    limit
=================== ======= ======= ======= ======= =========
core_clk, func      17,371  281.8   305.7   28.0    350 / 80
smp_clk, func       4,937   240.9   246.1   8.8     350 / 80
core_clk, capture   17,371  316.8   340.8   28.0    350 / 80
smp_clk, capture    4,937   246.1   251.3   8.8     350 / 80
=================== ======= ======= ======= ======= =========

SLVT cells are 589 of 116,459 standard cells (0.51%). The placed block has
115,884 instances, 48.9% utilization, and a density overflow of 0.099 at
the end of global placement. Nothing was routed.

CI time
-------

The floorplan and scan check of CI, which reads the placed DEF in
OpenROAD, took 11 min 49 s on this database. Tracing each of the 23,058
scan flops to its clock port walked the same clock nets, with up to 17,000
loads each, for every flop. The clock sources are now kept by net, in the
script that the scan stitching shares, and the check takes 7 s with the
same verdict (0 failed, 40 chains, longest 598 flops). With make place at
80 s and the equivalence proof under a minute, the flow's part of CI takes
about 2.5 minutes at 6 threads, before the early sign-off run.
