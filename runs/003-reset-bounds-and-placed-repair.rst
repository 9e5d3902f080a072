.. ============================================================================
.. 003-reset-bounds-and-placed-repair.rst  Reset bounds and timing repair
.. ============================================================================

Run 003: reset bounds and placed-stage repair
=============================================

Three changes followed run 002. The reset ports' bypass paths are bounded
by the scan_clk period, while each synchronizer's asynchronous clear keeps
its domain's period (flow and capture constraints). Electrical repair keeps
20% of each slew and capacitance limit in hand, because it had reported nets
that met their limits too narrowly for what routing may add
("12 nets meet their limits too narrowly"). Setup repair now runs on the
legalized placement, before the clock tree. Hold repair waits for the tree,
which moves every arrival.

The flow was run three times on the same scripts. The first stopped in the
new check of the functional constraints, whose report had caught the
library warnings that the first timing update raises; the check now brings
timing up to date before it looks. The second passed every check. The third
followed RTL changes in the data path (06:53) and is the one the clock tree
trial of run 004 started from.

Before setup repair the worst slack was -35.9 ps on 28 endpoints (second
run) and -67.4 ps (third). Timing-driven placement was left at its
settings: so few failing endpoints give no reason to widen the share of
nets it weights, and a trial route of a copy found the design routable,
with no area over its capacity::

    The design will route. The tightest area, (143.6, 102.6) (145.9, 104.9) um,
    asks for 120% of what detailed routing fills with ease; 0% of the die asks
    for over 100%

Setup repair resized about 36,000 cells, most of them to LVT, for 0.4% of
area, and rebuilt about 500 cones of logic. The placed netlist was still
proved equal to the RTL (proof 36 s).

The table gives the worst slack (ps) by capturing clock, at SS with OCV,
scan flops and clock gates, ideal clocks. Bounded paths are those under
set_max_delay, the resets among them.

=================== ========= ========= ========= ========= =========
figure              run 002   run 003a  run 003b  run 003c  target
=================== ========= ========= ========= ========= =========
core_clk            -30.0     +32.0     +34.8     +43.7     -44
smp_clk             +16.9     +206.1    +212.1    +163.0    -68
bounded paths       -250.8    +177.0    +167.6    +169.8    0
s_axis, m_axis in   n/a       +120.7    +124.3    +85.6     0
m_axis out          n/a       +178.9    +142.1    +137.6    0
cnv_rx in           n/a       +451.5    +462.3    +491.6    0
cnv_tx out          n/a       +495.5    +480.1    +479.4    0
TNS (ns)            -259.3    0         0         0
hold (ideal clocks) -2.5      +1.2      -1.4      +6.0
cells               n/a       n/a       115,471   116,689
utilization         48.6%     48.9%     48.7%     48.7%     54% start
make place          55 s      69 s      85 s      117 s     600 s
=================== ========= ========= ========= ========= =========

Runs 003b and 003c differ in RTL, not in scripts. 003a and 003b differ only
in the check's own fix, and their figures differ by a few ps. Hold is
judged after the tree. The utilization counts cells over the core less the
macros, as the placer reports it.
