.. ============================================================================
.. integration.rst  Julier-BB datasheet for chip integration
.. ============================================================================

=================================
Julier-BB integration notes
=================================

Julier-BB is delivered as one hard block with a notched outline on ASAP7. It
sits between the converter PHY, which abuts it in the notch, and the channel
encoder and decoder, which meet it on the west edge. The register ring and
the test ports enter on the south edge, and the supply is fed from the chip's
bumps on M9. This datasheet gives what the chip needs around the block. The
ports and registers are specified in *Julier-BB ports and registers*, and
the inside of the block in *Julier-BB baseband specification*.

Every measured figure below names the run that made it. This datasheet
describes the block of release 1.3. It is signed off by run 039, the
release run of release 1.3 (commit fabf834, SIGNOFF PASS under the release
bars), on a database identical byte for byte to that of run 038. Section 9
says what the checks left out.

1. Outline and pins
===================

1.1 Outline
-----------

The outline was frozen with the RTL. It is a rectangle of about 1.6:1 with
its northeast corner cut away for the converter PHY's clock macro. Its
figures follow.

==================================== ===========================================
figure                               value
==================================== ===========================================
bounding box                         291.168 x 181.980 um, 52,986.8 um2
notch, northeast corner              87.372 x 72.900 um (30.0% x 40.1%),
                                     x 203.796 to 291.168 um,
                                     y 109.080 to 181.980 um
die area (bounding box less notch)   46,617.3 um2
core                                 1.08 um inside the die on every edge
signal routing                       M2 to M7, and M1 inside the cells
supply only                          M8 and M9
==================================== ===========================================

No cell, signal wire or supply strap of the block enters the notch, and the
notch carries a placement blockage in the block's own database. The SRAM row
runs along the north edge west of the notch, and the unique-word SRAM stands
on the south edge below its first column (*Julier-BB baseband
specification*, sections 9.1 to 9.3).

A picture of the routed block with the cells coloured by unit is kept in the
run records (``make picture-units``). It shows the SRAM row and its logic
channels, the notch, the port groups on each edge and the region of each
unit.

1.2 Pin map
-----------

Signal ports lie on four edges. The AXI4-Stream ports are on the west edge
on M4, the ring, reset, clock and test ports on the south edge on M5, the
received samples and ``smp_clk`` on the notch's south edge on M5, and the
transmit samples on the notch's west edge on M4. The ports on the notch's
edges stand two tracks (0.096 um) inside the die, because the router treats
the notch as an obstruction. The supply ports are the M9 straps.

.. include:: pins.rst

The pin table was first generated from the routed database of run 016
and has not changed since. ``make doc-check`` found both generated tables
of this datasheet equal to the database of run 039.
``make doc-check`` compares both generated tables of this datasheet with the
database that is built, and fails where they differ.

2. Power
========

2.1 Supply and grid
-------------------

The block has one supply pair, VDD and VSS, in one voltage domain. Its grid
runs from the M1 and M2 cell rails through straps on M5, M6 and M7 to M8 and
M9, which carry only power (*Julier-BB baseband specification*, section 9.6).
The M9 straps are 1.6 um wide on a 10 um pitch per net. They are the supply
pins of the routed database, and the hand-off LEF has its supply pins at the
bump points (section 8).

2.2 Bump feed points
--------------------

The grid is fed from an array of the chip's bumps over the whole core. VDD
and VSS bumps each sit on a 40 um pitch with 16 um pads, in rows that
alternate between VDD and VSS every 20 um, with a VDD row over the centre of
the SRAM row. Each pad covers two M9 straps of its net and feeds each of
them at three points. The static drop analysis uses these points as its
sources, 144 on VDD and 115 on VSS (note of the sign-off ir check, run
039). Only pads over the core's rows count.
Pads over the SRAMs and over the notch, and points that fall off the end of
a strap, are left out, so the analysis does without the current that bumps
over the SRAMs would add. Every one of these points lies inside one of the
LEF's supply pins of its net (24 VDD and 20 VSS bump ports, run 039), so
the chip feeds the block only where the analysis fed it.

The chip's bump map must keep this pitch, these rows and their offset on the
block, or the drop figures below no longer hold.

2.3 Static drop
---------------

The static drop inside the block, from the feed points to the cell pins,
must stay within 2.5% of each rail. The drop in the package and the bumps
adds to it, and the chip shares the budget between the two levels. The
figures of run 039 follow, read from its voltage files at the workload's
power and a 0.7 V supply.

======= ========== ========= ======== ==================================
rail    drop (mV)  drop (%)  limit    source
======= ========== ========= ======== ==================================
VDD     14.7       2.10      2.5%     sign-off ir, run 039
VSS     16.3       2.33      2.5%     sign-off ir, run 039
======= ========== ========= ======== ==================================

The drop rests on the workload's power, which holds the SRAM figures of
section 5 and the SRAMs' typical view, and it is an estimate to that
extent.

3. Clocks and resets
====================

3.1 Clocks
----------

The block takes four clocks, all asynchronous to each other. Each must run
while a reset of its domain is asserted, because every reset acts through a
synchronizer on that clock. The clocks follow.

========== ============ ======================== ===================================
clock      frequency    source                   pin
========== ============ ======================== ===================================
core_clk   1.125 GHz    chip PLL                 south edge, below the core domain
smp_clk    737.28 MHz   forwarded by the PHY     middle of the notch's south edge
ring_clk   100 MHz      chip                     south edge, west end
scan_clk   100 MHz      tester                   south edge, beside ``core_clk``
========== ============ ======================== ===================================

In functional mode ``scan_clk`` may be stopped. ``core_clk`` and ``smp_clk``
reach every register of their domains through the block's clock controller
and tree within 350 ps of the pin, with at most 80 ps of skew. The figures
of run 039 follow, measured on its routed database with extracted wires
(``make check-routed``), from the clock pin through the controller to the
latest register or SRAM clock pin.

=================== ============ ============ ==========
clock and mode      sinks        latest (ps)  skew (ps)
=================== ============ ============ ==========
core_clk, func      17,417       266.0        13.8
smp_clk, func       5,013        233.1        8.3
core_clk, capture   17,417       300.4        13.8
smp_clk, capture    5,013        231.4        8.3
=================== ============ ============ ==========

The chip balances its own tree to the peers of the stream and converter
ports against this insertion delay, which the block's timing model carries.

3.2 Resets and start-up
-----------------------

The three resets, ``core_rst_n``, ``smp_rst_n`` and ``ring_rst_n``, are
active low and can be asserted at any time without regard to the clocks.
Start-up runs as follows:

1. ``test_mode`` and ``scan_en`` are held low for the whole of functional
   use, because ``test_mode`` bypasses every reset synchronizer.
2. With ``core_clk``, ``smp_clk`` and ``ring_clk`` running, all three resets
   are held low together for at least 40 ns (four ``ring_clk`` cycles).
3. The resets are released in any order. Every clock keeps running until the
   fifth rising edge of that clock after the last release. Each asynchronous
   FIFO leaves reset only when both of its domains have, and the ports stay
   closed until then. ``s_axis_tready`` also stays low after a core reset
   until the configuration reload has landed.
4. The block is configured over the ring. The unique words are loaded
   through UW_ADDR and UW_DATA, and CTRL.enable is written last. Pending
   registers written while CTRL.enable is 0 take effect at once. The first
   receive slot starts when the enable reaches the sample domain.

These lengths and the port states during a reset are specified in *Julier-BB
ports and registers*, sections 5.1 to 5.3. A reset of one domain alone is
allowed in operation, and its outcome at the ports is given in section 5.2
of the same document.

3.3 Register ring
-----------------

The block holds one ring node. A frame is three 16-bit words on
``ring_in_data`` with ``ring_in_valid``, and its first word carries a hop
count. The node executes a frame that arrives with hop 0 and forwards every
other frame with the hop reduced by one, so the master addresses the block by
its position in the chain, counted from 0 at the first node after the master.
Responses and reserved frames pass unchanged, and frames leave in arrival
order (*Julier-BB ports and registers*, section 6.1). A frame whose first word
arrives during a ring reset is dropped whole without a response, so a master
that times out on a missing response can send it again.

4. Port timing
==============

4.1 Budgets by mode
-------------------

Every data port meets a register in the block, and every budget counts from
the mean arrival of its clock at the port registers, with a minimum delay of
0. The sign-off constraints of the three modes give the budgets below, as
maximum and minimum external delay in ps with the clock that they refer to.
A name with ``*`` stands for the ports of that interface in the direction
given. In shift mode every domain runs on ``scan_clk``, and in capture mode
the ring domain does.

======================================== ===== ===================== ===================== =====================
ports                                    dir   func                  capture               shift
======================================== ===== ===================== ===================== =====================
``s_axis_*``, ``m_axis_tready``          in    445 / 0 core_clk      445 / 0 core_clk      5,000 / 0 scan_clk
``m_axis_*``, ``s_axis_tready``          out   445 / 0 core_clk      445 / 0 core_clk      5,000 / 0 scan_clk
``cnv_rx_*``                             in    540 / 0 smp_clk       540 / 0 smp_clk       5,000 / 0 scan_clk
``cnv_tx_*``                             out   610 / 0 smp_clk       610 / 0 smp_clk       5,000 / 0 scan_clk
``ring_in_*``                            in    5,000 / 0 ring_clk    5,000 / 0 scan_clk    5,000 / 0 scan_clk
``ring_out_*``                           out   5,000 / 0 ring_clk    5,000 / 0 scan_clk    5,000 / 0 scan_clk
``scan_in``, ``scan_en``, ``test_mode``  in    5,000 / 0 scan_clk    5,000 / 0 scan_clk    5,000 / 0 scan_clk
``scan_out``                             out   5,000 / 0 scan_clk    5,000 / 0 scan_clk    5,000 / 0 scan_clk
``core_rst_n``                           in    444.4 / 0 core_clk    444.4 / 0 core_clk    5,000 / 0 scan_clk
``smp_rst_n``                            in    678.15 / 0 smp_clk    678.15 / 0 smp_clk    5,000 / 0 scan_clk
``ring_rst_n``                           in    5,000 / 0 ring_clk    5,000 / 0 scan_clk    5,000 / 0 scan_clk
======================================== ===== ===================== ===================== =====================

Every input is driven by a BUFx4_ASAP7_75t_R. The converter outputs carry
5 fF in functional and capture modes and 10 fF in shift, and every other
output carries 10 fF. The clocks have these setup uncertainties in every
mode: 25 ps on ``core_clk``, 40 ps on ``smp_clk`` and 300 ps on ``ring_clk``
and ``scan_clk``. Hold uncertainty is 10 ps on every clock. On-chip
variation is a derate of 0.95 early and 1.05 late on cells and wires, and of
0.90 and 1.10 on the SRAMs' cell delays.

In functional and capture modes ``test_mode`` and ``scan_en`` are constants
by case analysis, and the scan ports are bounded by the ``scan_clk`` period
without a hold check. Each reset is bounded by its domain's period from the
clock's mean arrival (``ring_rst_n`` by 10 ns) without a hold check, and in
capture mode the reset bypass into the logic is bounded by the ``scan_clk``
period. The exceptions and their reasons are in *Julier-BB baseband
specification*, section 10.5.

4.2 Converter PHY
-----------------

The converter ports face the PHY across the notch's two edges. The PHY's
clock-to-output and wire to the block must stay within 540 ps, and its wire
from the block and setup time within 610 ps, both counted from the same edge
of ``smp_clk`` at the block's port registers. With a minimum of 0, the PHY's
hold requirement at its inputs is met by the block's own clock-to-output
alone. The PHY is expected to present no more load than 5 fF.

4.3 AXI4-Stream
---------------

``s_axis_*`` (payload in) lies on the upper half of the west edge below the
SRAM row, and ``m_axis_*`` (LLRs out) on the lower half. The encoder and
decoder should register the stream next to the west edge, because the
budget leaves 445 ps of the 888.8 ps period outside the block. The stream
rules, backpressure and the dropped-symbol count are given in *Julier-BB
ports and registers*, sections 2 and 3.

5. Power consumption
====================

The power of the sustained workload is computed by the sign-off power check
on the final netlist with extracted parasitics, in functional mode at the
typical corner, with the activity of the testbench's workload run. The
specification adds a fixed figure for each SRAM at full rate, listed below.

================== ===== ============= ===========
macro              count per macro     total
================== ===== ============= ===========
fakeram_256x128    3     5 mW          15 mW
fakeram_256x64     4     3 mW          12 mW
fakeram7_256x32    1     2 mW          2 mW
================== ===== ============= ===========

The figures of the release run 039 (commit fabf834) follow, from its
report. The SRAM share is what the sign-off power check counts for the
macros from what their Liberty views and the fixed figures above state.

=============================== ============ ====================================
figure                          value        source
=============================== ============ ====================================
total power, workload           101.3 mW     sign-off power, run 039 (estimate)
of which in the SRAMs           54.4 mW      sign-off power, run 039 (estimate)
internal                        58.9 mW      sign-off power, run 039
switching                       12.3 mW      sign-off power, run 039
leakage                         1.1 mW       sign-off power, run 039
of which in the clock network   12.4 mW      sign-off power, run 039
=============================== ============ ====================================

The figures are estimates. The SRAM figures are not characterised data, the
SRAMs have one typical timing view for every corner, and the activity
comes from a run without cell delays, so glitch power is left out.

6. Test
=======

6.1 Modes
---------

The block has full scan with an on-chip clock controller in each fast
domain. The test ports are ``scan_clk``, ``test_mode``, ``scan_en``,
``scan_in[39:0]`` and ``scan_out[39:0]``, all on the south edge. The modes
follow.

========= ============ ========== ==============================================
mode      test_mode    scan_en    clocks
========= ============ ========== ==============================================
func      0            0          functional clocks
shift     1            1          every scan flop on ``scan_clk``
capture   1            0          two pulses of ``core_clk`` and of ``smp_clk``,
                                  the ring domain on ``scan_clk``
========= ============ ========== ==============================================

In both test modes the reset synchronizers are bypassed, so the tester
drives each reset directly and holds it high unless a pattern needs it.
In test mode every SRAM wrapper returns the previous cycle's write data, so
capture covers the logic around the memories. The SRAM arrays are not
covered by scan, and the block has no memory self-test.

6.2 Scan chains
---------------

Every flop is on a chain, except the clock controllers' flops, the first
stages of synchronizers and the reset synchronizers. Each chain stays in one
clock domain and holds at most 600 flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and the pins are listed in section 1.2.

.. include:: scan_chains.rst

The tables above come from the database of the release run 039 (section
1.2). Its floorplan and scan check gives the same totals (``make
check-routed``), and its gate-level shift simulation passed every chain in
1,880 shift cycles (``make gatesim``, run 039).

6.3 Shift and capture sequence
------------------------------

``core_clk`` and ``smp_clk`` run at their functional rate through shift and
capture, because each clock controller samples ``scan_en`` on its own clock.
The ring domain takes only ``scan_clk`` in test mode, and ``ring_clk`` may
run or stop. A pattern runs as follows:

1. Enter test mode. ``test_mode`` rises while ``core_clk``, ``smp_clk``,
   ``ring_clk`` and ``scan_clk`` are all low (section 6.5), and stays high
   for the whole test.
2. Shift. With ``scan_clk`` low, ``scan_en`` rises at least one ``scan_clk``
   period (10 ns) before the first shift pulse. ``scan_clk`` then pulses once
   per bit, at most at 100 MHz. The tester drives ``scan_in`` and strobes
   ``scan_out`` within the budgets of section 4.1. A full load and unload
   takes 600 pulses, one per flop of the longest chain, and all chains shift
   in parallel.
3. Launch the capture. With ``scan_clk`` held low, ``scan_en`` falls. It must
   have been high for at least three cycles of the slower fast clock (4.1 ns)
   before, so that both controllers have seen it high. Each fast domain then
   takes exactly two pulses of its functional clock from its controller
   (section 6.4).
4. Capture the ring domain. At least 10 ns after the fall of ``scan_en``,
   when both fast domains have had their pulses, one ``scan_clk`` pulse
   captures the ring domain.
5. With ``scan_clk`` low, and at least 10 ns after its fall, ``scan_en``
   rises again. The next shift unloads the captured state while it loads the
   next pattern.

In step 3 the fall of ``scan_en`` must reach the scan enable of every flop
of a fast domain one setup time before the domain's first pulse reaches that
flop. That pulse comes three periods of the functional clock after the edge
at which the controller's first synchronizer stage takes the fall (section
6.4). The controller and the scan flops take ``scan_en`` from the same port,
so the chip's delay up to the port does not reduce the margin. The margin of
each scan enable is::

    margin = 3 periods - setup - hold + offset - (fall at SE - fall at synchronizer)

with the latest arrival of the fall at the scan enable, the earliest at the
synchronizer's data pin, the flop's SE setup time, the synchronizer's hold
time (0 where it is negative) and the offset of the capture clock, which is
its earliest arrival at the flop less its latest arrival at the
synchronizer. The offset is negative in both domains, since the controller's
flops and the domain's flops have about the same insertion delay and the
offset sets a late arrival against an early one. The table below gives the worst scan enable of
each domain in ps, at SS with 5% OCV, on the database of run 039 (``make
views-check``, run 039; ``reports/scan_enable_ss.rpt``, section 8).

======== ============ ========== ==================== ===== ===== ====== ======= =======
domain   scan enables fall at SE fall at synchronizer setup hold  offset bound   margin
======== ============ ========== ==================== ===== ===== ====== ======= =======
core_clk 17,372       1,612.4    309.6                68.2  12.6  -34.4  2,551.2 1,248.3
smp_clk  4,990        1,347.5    769.5                69.8  12.1  -48.2  3,938.8 3,360.8
======== ============ ========== ==================== ===== ===== ====== ======= =======

The gate-level simulation of the clock controllers uses this sequence, with
``scan_en`` low for 20 ns before the ring domain's pulse and high for 15 ns
before the first shift pulse (``make gatesim`` on the final netlist, run
039).

6.4 Clock controller pulses
---------------------------

Each controller passes its functional clock through one mux in functional
mode and ``scan_clk`` in shift. In capture it synchronizes the fall of
``scan_en`` through two flops on its own clock and then opens its pulse gate,
an integrated clock gate, for two cycles. Counting the first rising edge of
the functional clock after the fall as edge 1, the controller takes the fall
at edge 2, loads its two-bit pulse count at edge 3, and passes the rising
edges 4 and 5 to its domain. The gate's latch holds the enable through each
high phase, so both pulses are full-width high phases of the functional
clock, on consecutive cycles. When the first synchronizer stage takes the
fall one edge late, the pulses are edges 5 and 6. The release therefore ends
within six cycles of the functional clock after the fall: 5.3 ns in the core
domain and 8.1 ns in the sample domain. The pulse count is not scanned and
empties itself within two cycles.

The zero-delay simulation of the final netlist checks exactly two full-width
pulses per capture in each fast domain, of 444 ps and 678 ps at the
simulated periods, over 24 captures from random phases, no fast pulse in
shift, the functional clock unchanged in functional mode, and only
``scan_clk`` edges at the 1,031 clock pins of the ring domain in test mode
(``make gatesim`` on the final netlist, run 039, whose record gives the
pulses).

6.5 Changes of ``test_mode``
----------------------------

``test_mode`` changes only while ``core_clk``, ``smp_clk``, ``ring_clk`` and
``scan_clk`` are all low or stopped. Each controller's mode mux, and the ring
domain's mux between ``ring_clk`` and ``scan_clk``, switch at once, so a
change while a clock is high cuts that clock's pulse short or gives the ring
domain a stray edge. In the same way ``scan_en`` changes only while
``scan_clk`` is low, because it selects the controllers' shift muxes.

7. Figures of the release run
=============================

Run 039 is the release run of release 1.3: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit fabf834, which ended
in SIGNOFF PASS under the release bars, and the project's own checks and
``make views-check`` on the same database, all passing. The figures that
concern integration follow (estimate where a path starts or ends at an
SRAM).

====================================== =============================== ======================
figure                                 run 039                         source
====================================== =============================== ======================
setup slack at SS, func                +40.3 ps                        sign-off slack
setup slack at SS, capture             +38.7 ps                        sign-off slack
setup slack at SS, shift               +415.9 ps                       sign-off slack
hold slack at FF, func and capture     +12.9 ps                        sign-off slack
hold slack at FF, shift                +12.9 ps                        sign-off slack
electrical (slew, capacitance, fanout) pass, 19 of 19 items            sign-off electrical
DRC, LVS, routing, placement, grid,    pass                            sign-off
macros
at-speed capture setup, core / smp     +34.4 / +180.3 ps               ``make check-routed``
at-speed capture hold at FF            +13.6 / +14.2 ps                ``make views-check``
unconstrained capture endpoints        0                               ``make check-routed``
placed logic cells                     114,061                         sign-off size
utilization over the notched core      54.00% at the start, 56.02%     ``make check-routed``
SLVT share of cells                    0.54%                           ``make check-routed``
====================================== =============================== ======================

8. Hand-off views
=================

``make views`` builds the hand-off views from the routed database, the ECO
stage included, into ``build/views/``. It first proves the routed netlist
equal to the RTL and stops if the proof does not pass. The views follow.

=========== ======================================================= ===================
view        content                                                 per
=========== ======================================================= ===================
GDS         the routed layout with filler and tap cells, and the    block
            SRAMs drawn from the kit's LEF abstracts (outline,
            pins, obstructions), because the kit has no SRAM
            layout. The kit has no metal fill rules, and no
            metal fill is inserted.
LEF         abstract with the bounding box as its size, every       block
            signal pin on its edge and layer, every routing
            layer M1 to M9 blocked over the box, the notch
            included, and one VDD or VSS port for each bump
            point, holding the M8 and M9 straps under its pad
Liberty     timing model of the ports (none for the shift mode,     SS and FF, func and
            which runs on ``scan_clk`` alone)                       capture
netlist     routed Verilog with the scan chains, once without       block
            supply pins (``final.v`` byte for byte, the netlist
            that the equivalence job proved equal to the RTL,
            by its SHA-256) and once with them (not proved)
SPEF        extracted parasitics; the kit's extraction rules        one file for SS
            hold one model, so one file serves both corners         and FF
SDC         the sign-off constraints: the grade's file, which sets  func, shift, capture
            the ``core_clk`` period, followed by the mode's
reports     at-speed capture timing of ``core_clk`` and             domain and check
            ``smp_clk`` (setup at SS, hold at SS and FF) with
            the count of unconstrained endpoints, which must
            be 0, and the margin of the fall of ``scan_en`` at
            every scan enable of both domains at SS (section
            6.3), which must not be negative
manifest    every file with its source stage, corner, mode and      block
            SHA-256
=========== ======================================================= ===================

No view holds a date or a build folder, so a rebuilt view can be checked
against the release by its SHA-256. The manifest of the release stands in
``doc/views_manifest.tsv``, and ``make views-check`` builds the views again
and fails on any file that differs from it. Every feed point of the static
drop (section 2) lies inside a supply pin of its net in the LEF, and ``make
views`` fails otherwise.

The LEF's obstruction keeps the chip's router out of the notch, so the
converter PHY meets the ports on the notch's edges by abutment. The PHY's
clock macro placed in the notch overlaps the block's bounding box, which
the chip's floorplan must allow. The timing models leave out the path
exceptions that name a ``-to`` or ``-through`` point (the bounds to
``scan_out``, between clocks, and in capture to the reset synchronizers'
clears), so they are tighter than the sign-off constraints there. The SDC
files source the sign-off command's helper for the clocks' mean arrivals
and are not standalone.

9. What was not checked
=======================

The following was not checked, or rests on an estimate:

- DRC. The sign-off DRC check runs the kit's deck on a sample of the die's
  windows, 114 of 570 in run 039, and passed there; other windows were not
  checked. It leaves out 78,086 markers in 16 rules that stock blocks of
  the kit break too (note of the check).
- SRAM layout. The kit ships no layout of its SRAMs, so they are black boxes
  in the GDS. DRC and LVS see only their abstracts.
- SRAM timing. The SRAMs have one typical timing view for every corner. The
  constraints stand in for the missing SS and FF corners with a derate of
  0.90 early and 1.10 late, so slack on every path that starts or ends at an
  SRAM, and the at-speed capture slack of those paths, are estimates.
- Power. The SRAM share of section 5 is not characterised, and the
  activity has no glitches.
- Static drop. The drop is static, with ideal supplies at the feed points
  (note of the sign-off ir check, run 039). Dynamic drop, the package and
  the bumps were not analysed.
- LVS. The kit has no LVS deck: the sign-off check traces the GDS's metal
  and vias to the cells' pins and extracts no device.
- Antennas. The kit has no antenna rules, so the sign-off antenna check had
  nothing to judge (not applicable in run 039).
- Scan enable at speed. Every sign-off mode holds ``scan_en`` constant, so
  the sign-off timing does not see the margin of section 6.3. The project's
  own report measures it at SS alone, with the capture constraints and the
  case analysis on ``scan_en`` lifted (run 039).
  It removes no
  common clock path pessimism between the flop and the synchronizer, so the
  margin it reports is pessimistic. The ring domain's scan enables are
  captured by ``scan_clk`` at least 10 ns after the fall and are not bounded
  by it.
- The flow's own sessions with both corners pass by the A-to-Y arcs of
  XNOR2x2 and XOR2x2 in the FF view. The sign-off timing loads each corner
  itself and is not affected.
