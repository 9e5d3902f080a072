.. ============================================================================
.. 023-grade-1250-timing-baseline.rst  Release database timed at the 1.25 GHz period
.. ============================================================================

Run 023: the routed database of release 1.0 timed at 800 ps
===========================================================

The routed database of run 022 (DEF SHA-256 be2e9f78868dd9cf..., netlist
f84e9f4a5a494666...) timed with the constraints of the 1.25 GHz grade:
``core_clk`` at 800.0 ps in func, shift and capture, every other clock,
budget, uncertainty and derate as in release 1.0. Nothing was repaired and
the layout is unchanged, so the figures are the gap that the grade's own
implementation starts from. The constraints are those of commit ce7bf21,
in which every ``core_clk`` figure follows the grade's period. The runs
were made on 2026-12-24 in the grade's working folder, with at most 2
threads a session, beside a rebuild of the 1.125 GHz block.

Constraints and rebuild
-----------------------

Each mode's constraints and the flow's, read on this database and written
back by the timer (``make constraints-dump``), are line for line the same
for the grade 1125 and for the constraints of release 1.0 (commit fccf9ec,
read without a grade file). Against grade 1125 the dumps of grade 1250
differ in the derived ``core_clk`` figures alone: the period, the
``core_rst_n`` input delay (half a period), its bound (a period plus the
mean arrival) and the four crossing bounds with ``core_clk`` as the faster
clock (shift changes only the period). An excerpt of func:

.. code-block:: text

   < create_clock -name core_clk -period 888.800000 [get_ports {core_clk}]
   > create_clock -name core_clk -period 800.000000 [get_ports {core_clk}]
   < set_input_delay 444.400000 -clock [get_clocks {core_clk}] -max ... [get_ports {core_rst_n}]
   > set_input_delay 400.000000 -clock [get_clocks {core_clk}] -max ... [get_ports {core_rst_n}]
   < set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {smp_clk}] 888.800000
   > set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {smp_clk}] 800.000000
   < set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 1135.247767
   > set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 1046.447767

A mode file read without a grade file stops with ``func.sdc:
::core_clk_period is not set``. The 1.125 GHz block rebuilt from scratch
with these sources (``make gds`` in an empty build folder, 21 min 42 s,
7.9 GB in the largest process and 11.9 GB in use on the machine with the
sessions below beside it) gave the DEF and netlist of run 022 byte for
byte. Its GDS differs only in the date stamps of its records, and
``strmcmp`` finds no difference in the layout. On that layout ``signoff
run signoff/julier_bb.toml --only sdc,constrained,exceptions -j 2``, with
each mode reading ``constraints/grade_1125.sdc`` first, passed in 2 h 4 min
(sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3), every item and
figure as in run 022 (142,704 timed endpoints, 40 exceptions over 8,696
endpoints).

Sessions
--------

Each mode at SS and at FF in a session of its own, with one corner's
libraries, the wires extracted as in the project's checks
(``rcx_patterns.rules``), clocks propagated and the mode file read after
``constraints/grade_1250.sdc``. ``make paths GRADE=1250`` with ``CHECK_DB``
naming the database gave the worst paths of each domain. A session script
listed every failing endpoint, setup and hold, at both corners, with its
unit (the top-level instance of the endpoint). It was first run from the
working folder and is now ``flow/timing_units.tcl``, run by ``make units
GRADE=1250 CHECK_DB=...``, which gave the same figures line for line on the
rebuilt database of run 028 (1 min 39 s for the six sessions).

With the grade 1125 the same sessions give ``core_clk`` setup +33.4 ps at
SS in func and capture and hold +38.4 ps at SS and +13.8 ps at FF, the
figures of run 022's capture report on this database. Sign-off's own
extraction gave +41.2 ps (func) and +39.2 ps (capture) setup and +13.3 ps
hold. The flow's extraction has read setup 5.8 to 7.8 ps lower than
sign-off since run 018, so the figures below are the project's, and
sign-off's setup figures at 800 ps may be expected that much higher (about
-48 ps, not measured). A session took 17 to 40 s and at most 2.0 GB.

Results
-------

The table gives, for each mode and corner, the worst setup slack at both
periods and, at 800 ps, the total negative slack, the failing endpoints and
the hold figures (ps).

======= ====== ========= ========= ========= ========= ========== ========
mode    corner setup     setup     TNS       failing   hold worst hold
                888.8 ps  800 ps    800 ps    setup               misses
======= ====== ========= ========= ========= ========= ========== ========
func    SS     +33.4     -55.4     -18,752.5 903       +38.4      0
func    FF     +213.2    +124.4    0         0         +13.8      0
shift   SS     +432.4    +343.6    0         0         +38.4      0
shift   FF     +616.8    +528.0    0         0         +13.8      0
capture SS     +33.4     -55.4     -18,810.0 911       +38.4      0
capture FF     +211.3    +122.5    0         0         +13.8      0
======= ====== ========= ========= ========= ========= ========== ========

Hold is the same at both periods. Every failing endpoint is a register or
SRAM pin captured by ``core_clk``. None is in ``smp_clk`` or the ring
domain, none is an output port, and none is bounded by a maximum delay (the
crossings and the reset inputs). Three of the failing paths start or end at
an SRAM, and their slack is an estimate. In func 465 endpoints miss by less
than 20 ps, 348 by 20 to 40 ps and 90 by more.

Of the failing paths, 61 in func and 70 in capture start at an input port
of the AXI4-Stream interfaces, whose 445 ps budget of ``core_clk`` now
leaves 330 ps inside the block (418.8 ps at 888.8 ps, less 25 ps of
uncertainty in both). ``s_axis_tvalid`` misses at 58 registers of u_txbuf
in func (worst -45.0 ps) and 67 in capture (-48.4 ps), and ``m_axis_tready``
at 3 registers of u_demap (-12.2 and -15.6 ps). All the failing endpoints
of u_txbuf are these. The failing setup endpoints at SS, by unit:

========== ===== ======= ===========
unit       func  capture worst, ps
========== ===== ======= ===========
u_eq       302   302     -55.4
u_fft      222   222     -52.2
u_dft      152   152     -51.0
u_demap    90    90      -43.9
u_mapper   68    68      -22.1
u_txbuf    58    67      -45.0 / -48.4
u_slot     11    10      -39.1 / -38.0
total      903   911
========== ===== ======= ===========

The five worst ``core_clk`` setup paths at SS in func (``make paths``;
launch and capture are the clock arrivals at the register clock pins, skew
is capture less launch, crpr the pessimism returned):

.. code-block:: text

   rank slack depth  cells  nets launch capture  skew  crpr  start -> end
   1    -55.4    17  682.3   6.6  264.1   222.4 -41.7  30.7  u_eq.g_lane[1].z_q[1][11] -> u_eq.g_lane[1].u_ramp_k3.partial_high[22]
   2    -52.2    19  703.4   3.9  264.8   224.9 -39.9  31.0  u_fft.butterfly_re_q[20] -> u_fft.g_rotate[1].u_cmul.k2_high[13]
   3    -51.0    17  715.4   5.6  268.1   227.4 -40.7  31.9  u_dft.u_twiddle_1.w_re[10] -> u_dft.u_twiddle_1.k1_high[21]
   4    -50.6    16  713.0   3.1  266.0   227.3 -38.7  32.0  u_eq.u_ramp.twiddle_diff[11] -> u_eq.g_lane[0].u_ramp_k2.partial_high[16]
   5    -50.3    20  701.2   4.2  269.5   230.4 -39.0  32.0  u_eq.g_lane[0].z_q[0][4] -> u_eq.g_lane[0].u_ramp_k3.partial_low[21]

In capture the same five paths have the same slack, with launch and
capture about 27 ps later. ``smp_clk`` keeps +195.2 ps.

Reading
-------

The worst paths are those of release 1.0, each 88.8 ps worse: 16 to 20
cells with 682 to 715 ps of cell delay against 3 to 7 ps of wire, in the
equalizer's phase ramp, the FFT's and the DFT's complex multipliers and
twiddle products, with the capture clock 39 to 42 ps earlier than the
launch, of which about 31 ps is returned as clock reconvergence credit. The
88.8 ps lost is 12 to 13% of the worst paths' cell delay, so the miss is
logic depth, not wire or tree. The other miss is the ``s_axis_tvalid`` port
path into u_txbuf, which the port budget, not the logic, makes 88.8 ps
shorter. The crossing bounds and the reset bounds at 800 ps, hold at both
corners and setup at FF have no miss.

Not run: sign-off's timer at 800 ps (the grade has no locked limits file
yet), any repair or resynthesis at 800 ps, and the grade's own layout.
Setup, hold and TNS on paths that touch an SRAM rest on the SRAMs' typical
view with the 0.90 / 1.10 derate and are estimates.
