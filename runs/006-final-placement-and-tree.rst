.. ============================================================================
.. 006-final-placement-and-tree.rst  Placement and trial tree on later RTL
.. ============================================================================

Run 006: placement and trial tree with every change
===================================================

The scripts of runs 003 to 005 were run once more, from synthesis to the
trial tree, on the RTL of 07:06, which had shortened several data path
stages. Before setup repair the worst slack was -2.2 ps; after it every
clock met with room. The placed netlist was proved equal to the RTL
(proof 34 s). make place took 77 s at 6 threads, the tree 45 s.

The table gives worst setup slack (ps) by capturing clock at SS with OCV,
scan flops and clock gates, for the placement (ideal clocks) and for the
trial tree (merged constraints, no repair after the tree).

=================== =========== =========== =========
figure              placed      trial tree  target
=================== =========== =========== =========
core_clk            +34.7       +6.1        -44
smp_clk             +182.0      +170.0      -68
bounded paths       +182.6      +48.9       0
s_axis, m_axis in   +109.0      +48.9       0
m_axis out          +155.6      +113.7      0
cnv_rx in           +480.8      +430.6      0
cnv_tx out          +468.9      +438.8      0
hold                +4.8        -38.2       0
=================== =========== =========== =========

Insertion delay and skew of the trial tree, in ps, counted as in run 004.

=================== ======= ======= ======= ======= =========
clock and mode      sinks   mean    max     skew    limit
=================== ======= ======= ======= ======= =========
core_clk, func      17,138  279.1   303.4   29.4    350 / 80
smp_clk, func       4,937   223.8   228.7   7.0     350 / 80
core_clk, capture   17,138  314.2   338.5   29.4    350 / 80
smp_clk, capture    4,937   258.6   263.4   7.0     350 / 80
=================== ======= ======= ======= ======= =========

SLVT cells are 517 of 115,981 standard cells (0.45%), all of them in the
tree and the controllers. The block has 115,478 instances after placement,
5,649 of them taps, and 48.7% utilization. Density overflow at the end of
global placement was 0.098. Hold was not repaired after the tree, and
nothing was routed.
