.. ============================================================================
.. 007-port-registers-at-pins.rst  Port registers moved beside their pins
.. ============================================================================

Run 007: port registers beside their pins
=========================================

In run 006 every port met its budget, but timing-driven placement had left
the AXI4-Stream registers 62 um (mean) and up to 158 um from their pins,
toward the payload and demapper logic. The budgets leave one register and
one wire inside the block, so the register at the inner end of each port's
worst path was moved beside its pin after global placement, before repair,
and legalization found its row.

Three settings were placed on one netlist (RTL of 07:11) and each given the
trial tree: no move, a move of all 207 such registers (try 1), and a move
that keeps in place every register that both takes an input port's path
and drives an output port (try 2). Try 2 keeps 75 registers: s_axis_tready,
whose next value depends on s_axis_tvalid, and the 74 m_axis output
registers, whose hold enable comes from m_axis_tready.

Worst slack (ps) by port interface. Placed figures are with ideal clocks.
After the trial tree they are read with the functional constraints alone,
without repair after the tree.

======================= ========= ========= =========
figure                  no move   try 1     try 2
======================= ========= ========= =========
registers moved         0         207       132
s_axis in, placed       +60.9     +63.1     +71.4
m_axis out, placed      +171.6    +180.9    +137.2
cnv_rx in, placed       +496.1    +497.9    +497.9
cnv_tx out, placed      +482.6    +450.2    +450.2
s_axis in, tree         +22.6     +33.2     +41.5
m_axis out, tree        +140.4    +147.2    +96.2
core_clk, tree          +6.3      +6.2      +18.2
======================= ========= ========= =========

s_axis is the interface with the least margin, and its worst path runs from
s_axis_tvalid through the skid buffer's count into the ready register.
Moving that register to its output pin (try 1) stretched the wire from the
count logic, which stays with the state it reads; leaving it between its
two ports (try 2) gave the best s_axis figure after the tree, +41.5 ps
against +22.6 ps without a move. The m_axis figures move by tens of ps
between draws although try 2 does not move those registers, so they show
the spread of one draw each, not an effect. The flow keeps try 2.

Run 008 repeats it on later RTL.
