.. ============================================================================
.. integration.rst  Julier-BB notes for chip integration
.. ============================================================================

=================================
Julier-BB integration notes
=================================

Julier-BB is delivered as one hard block with a notched outline. It sits
between the converter PHY, which abuts it in the notch, and the channel
encoder and decoder, which meet it on the west edge. A register ring and the
test ports enter on the south edge. These notes give what the chip needs
around the block. The ports and registers are specified in *Julier-BB ports
and registers*, and the inside of the block in *Julier-BB baseband
specification*.

1. Clocks
=========

The block takes four clocks, all asynchronous to each other. Each must run
while a reset of its domain is asserted, because every reset acts through a
synchronizer on that clock. The clocks follow.

========== ============ ======================== ===================================
clock      frequency    source                   entry
========== ============ ======================== ===================================
core_clk   1.125 GHz    chip PLL                 south edge, below the core domain
smp_clk    737.28 MHz   forwarded by the PHY     middle of the notch's south edge
ring_clk   100 MHz      chip                     south edge
scan_clk   100 MHz      tester                   south edge
========== ============ ======================== ===================================

The block's trees, with their clock controllers, reach every register of
``core_clk`` and ``smp_clk`` within 350 ps of the port, with at most 80 ps of
skew. The trial tree of run 008 reached the latest register at 305.7 ps
(``core_clk``) and 246.1 ps (``smp_clk``) in functional mode and at 340.8 and
251.3 ps in capture, with 28.0 and 8.8 ps of skew. The chip balances its own
tree to the peers of the stream and converter ports against the block's
insertion delay, which the block's timing model carries. In functional mode
``scan_clk`` may be stopped.

2. Resets
=========

The three resets, ``core_rst_n``, ``smp_rst_n`` and ``ring_rst_n``, are active
low and can be asserted at any time without regard to the clocks. After power
up, all three are held low together, with ``core_clk``, ``smp_clk`` and
``ring_clk`` running, for at least the length that *Julier-BB ports and
registers*, section 5.3 gives for all three. They can be released in any
order. Each asynchronous FIFO leaves reset only when both of its domains
have, and the ports stay closed until then.

The block is then configured over the ring. Pending registers written while
CTRL.enable is 0 are applied at once. The unique words are loaded through
UW_ADDR and UW_DATA, and CTRL.enable is written last. The first receive slot
starts when the enable reaches the sample domain.

A reset of one domain alone is allowed in operation, and its outcome at the
ports is given in section 5.2 of the same document. ``test_mode`` must be low
in functional use, because it bypasses every reset synchronizer.

3. Register ring
================

The block holds one ring node. A frame is three 16-bit words on
``ring_in_data`` with ``ring_in_valid``, and its W0 carries a hop count. The
node executes a frame that arrives with hop 0 and forwards every other frame
with the hop reduced by one, so the master addresses the block by its
position in the chain, counted from 0 at the first node after the master.
Responses and reserved frames pass unchanged. Every word leaves the node
exactly four ``ring_clk`` cycles after it arrived, and the node keeps frames
in arrival order. The ring ports are registered in the ring domain and have
budgets of 5 ns in and out of ``ring_clk``.

A ring reset alone loses the frame in progress and returns the registers to
their reset values, while the core and sample domains keep their running
configuration. A frame whose first word arrives during the ring reset is
dropped whole without a response, so a master that times out on a missing
response can send it again.

4. Converter PHY
================

The PHY's clock macro sits in the notch, 30% of the block's width by 40% of
its height at the northeast corner. At commit f7f9a61 the block is
291.2 x 182.0 um and the notch 87.4 x 72.9 um (30.0% by 40.1%), which stays
an estimate until RTL freeze. No cell, wire or power strap of the block
enters the notch. The converter ports sit on the notch's two inner edges,
facing the PHY, as follows.

=============== ================================ ======= =========
ports           edge                             layer   direction
=============== ================================ ======= =========
``smp_clk``     notch south edge, middle         M5      in
``cnv_rx_*``    notch south edge, both sides     M5      in
``cnv_tx_*``    notch west edge                  M4      out
=============== ================================ ======= =========

Every converter port meets a register in the block. The input budget is
540 ps and the output budget 610 ps of ``smp_clk`` (1,356.3 ps), counted from
the mean arrival of ``smp_clk`` at the port registers, with a minimum of 0 in
both directions. The PHY's clock-to-output and wire to the block must
therefore stay within 540 ps, and its wire from the block and setup time
within 610 ps, both counted from the same clock edge at the block's port
registers. The block is timed with a BUFx4_ASAP7_75t_R driving its inputs and
5 fF on its outputs, and the PHY is expected to present no more. With a
minimum of 0, the PHY's hold requirement at its inputs must be met by the
block's own clock-to-output alone.

5. AXI4-Stream ports
====================

``s_axis_*`` (payload in) sits on the upper half of the west edge below the
SRAM row, and ``m_axis_*`` (LLRs out) on the lower half. Every stream port
meets a register in the block. The budgets are 445 ps in and out of
``core_clk`` (888.8 ps), counted from the mean arrival of ``core_clk`` at the
port registers, with a minimum of 0, a BUFx4_ASAP7_75t_R driver and 10 fF of
load. The encoder and decoder should register the stream next to the west
edge. The stream rules, the backpressure behaviour and the dropped-symbol
count are given in *Julier-BB ports and registers*, sections 2 and 3.

6. Power
========

The block has one supply pair, VDD and VSS, and one voltage domain. Its grid
runs from the M1 and M2 cell rails through straps on M5, M6 and M7 to M8 and
M9, which carry only power. M9 straps are 1.6 um wide on a 10 um pitch.

The grid is fed from the chip's bumps on M9, VDD and VSS each on a 40 um
pitch with 16 um pads, placed so that a bump row lies over the SRAM row along
the north edge. Every pad covers at least one M9 strap of its net, and each
bump feeds the straps under its pad at several points. The block's static
drop analysis uses these feed points as its sources. The chip's bump map
must keep the pitch and the row over the SRAMs, or the block's drop figure no
longer holds.

The static drop inside the block stays under 2.5% of each rail, from the
bumps to the cell pins. The drop in the package and bumps adds to it, and the
chip budgets that share itself. The SRAM power figures used for the drop
analysis follow.

================== ===== ============= ===========
macro              count per macro     total
================== ===== ============= ===========
fakeram_256x128    3     5 mW          15 mW
fakeram_256x64     4     3 mW          12 mW
fakeram7_256x32    1     2 mW          2 mW
================== ===== ============= ===========

These are figures at full rate, not characterised data. The logic's power
comes from the activity of the sustained workload run. Every power figure
with an SRAM share, and every setup, hold or capture slack on a path that
starts or ends at an SRAM, is therefore an estimate: the SRAMs have one
typical timing view for every corner, and the constraints stand in for the
missing corners with a derate of 0.90 early and 1.10 late on their cell
delays (*Julier-BB baseband specification*, section 10.4).

7. Test
=======

The block has full scan. The test ports are ``scan_clk``, ``test_mode``,
``scan_en``, ``scan_in[K-1:0]`` and ``scan_out[K-1:0]``, on the south edge.
Each chain stays in one clock domain and holds at most 600 flops. K follows
from the flop count of each domain with room for repair, and the design
package sets it to 40. Run 008 stitched 23,058 scan flops into the 40
chains, the longest of 598 flops. The modes follow.

========= ============ ========== ============================================
mode      test_mode    scan_en    what runs
========= ============ ========== ============================================
func      0            0          functional clocks
shift     1            1          every scan flop on ``scan_clk``
capture   1            0          two pulses of ``core_clk`` and ``smp_clk``
========= ============ ========== ============================================

The tester holds ``test_mode`` high for the whole test, and changes it only
while ``core_clk``, ``smp_clk``, ``ring_clk`` and ``scan_clk`` are all low or
stopped: each controller's mode mux, and the ring domain's clock mux between
``ring_clk`` and ``scan_clk``, switch at once, so a change while a clock is
high cuts that clock's pulse short (a 258 ps pulse of ``smp_clk`` in the
four-state simulation of the netlist) or gives the ring domain a stray edge
(dropping ``test_mode`` while ``ring_clk`` is high clocked every ring domain
flop in a probe of the synthesized netlist). The zero-delay simulation of the
clock controllers checks that, with this rule kept, the ring domain takes
only ``scan_clk`` edges in shift and capture (one edge per capture, after the
fast pulses) and only ``ring_clk`` edges in functional mode. The reset
synchronizers are bypassed then, so the tester drives each reset directly and
holds it high unless a pattern needs it. A shift loads and unloads every chain
in parallel with up to 600 ``scan_clk`` pulses at 100 MHz. For an at-speed
capture, the tester holds ``scan_clk`` low, lowers ``scan_en``, and waits at
least one ``scan_clk`` period, 10 ns, before it raises ``scan_en`` again.
``core_clk`` and ``smp_clk`` must run at their functional rate during capture.
The clock controller of each fast domain synchronizes the fall of ``scan_en``
and releases exactly two functional pulses, which takes about six cycles of
that clock (about 8.1 ns in the sample domain). The ring domain runs from
``scan_clk`` in both test modes, so it captures on a ``scan_clk`` pulse at the
tester's rate.

In test mode every SRAM wrapper returns the previous cycle's write data, so
capture covers the logic around the memories. The SRAM arrays themselves are
not covered by scan, and the block has no memory self-test.

8. Hand-off views
=================

The hand-off views are built from the routed database by the block's
Makefile. They follow.

=========== ============================================= =====================
view        content                                       per
=========== ============================================= =====================
GDS         merged layout with cells and SRAM macros      block
LEF         abstract with pins, the notched outline and   block
            obstructions on M1 to M9
Liberty     timing model of the ports                     corner (SS, FF)
netlist     routed Verilog with the scan chains stitched  block
SPEF        extracted parasitics                          corner (SS, FF)
SDC         constraints                                   mode (func, shift,
                                                          capture)
=========== ============================================= =====================

The LEF's size is the bounding box. The notch carries no obstruction, so that
the PHY's clock macro can be placed there.

9. Open items
=============

The block is not yet signed off, and its status is kept in the README. The
figures that integration depends on and that a later run fixes are the
outline and pin positions (frozen at RTL freeze), the insertion delay and
skew of the routed tree, and the drop figure with the logic's power
(sign-off drop analysis). The block is not yet routed, and the hand-off
views above are not yet built.
