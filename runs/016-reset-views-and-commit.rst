.. ============================================================================
.. 016-reset-views-and-commit.rst  Layout of the reset views and the commit
.. ============================================================================

Run 016: layout of the reset views and the configuration commit
===============================================================

``make gds`` and ``make check-routed`` in the project folder on the RTL of
commit 01d4c9e (reset views through two-flop synchronizers, three-stage FIFO
pointers, payloads without reset, CFG_COMMIT), with the layout sources of
ba681d5. The design review records the findings (C8, C9) and the reading of
the changed specification (S1 to S12).

First attempt
-------------

The first synthesis of the change also copied the core configuration into a
separate forwarding payload bank without reset, 124 flops in the core
domain. Placement stopped at scan stitching:

.. code-block:: text

   scan_stitch: 41 chains needed at 600 flops (smp_clk/rise 4928 flops,
   9 chains; core_clk/rise 17477 flops, 30 chains; ring_clk/rise 1013 flops,
   2 chains), SCAN_CHAINS is 40

The block has 40 scan ports, and no chain mixes domains. The bank was taken
out: the forwarded configuration is the core copy again, and the
specification (section 5.1) states what a core reset during that take can
leave in the sample copy and why nothing acts on it before the reload. With
it the core domain has 17,353 scan flops, within 29 chains.

Figures before and after
------------------------

Before: the final database of run 015 (check-routed). After: this run's
final database (check-routed, make paths).

==================================== ===================== =====================
figure                               run 015               run 016
==================================== ===================== =====================
cells synthesized                    106,021 (run 011)     105,177
logic cells placed, with ECO         114,877               114,313
scan flops, chains, longest          23,078, 40, 598       23,294, 40, 599
utilization at the start             53.96%                53.89%
setup core_clk func / capture (ss)   +19.2 / +15.6 ps      +36.9 / +36.9 ps
                                     (sign-off, run 011)   (flow's extraction)
setup smp_clk (ss)                   +142.9 ps             +165.0 ps
hold worst, flow's view (ff)         +13.8 ps              +14.1 ps
capture hold core / smp              +35.1 / +49.8 ps      +38.7 / +40.5 ps
insertion core_clk func / capture    285.6 / 309.8 ps      276.0 / 310.8 ps
insertion smp_clk func / capture     219.5 / 246.7 ps      247.5 / 246.0 ps
skew core_clk / smp_clk              23.0 / 7.6 ps         16.9 / 9.3 ps
SLVT share                           0.72%                 0.57%
==================================== ===================== =====================

``check_floorplan: 0 failed``; 0 unconstrained endpoints in capture mode.
These figures are not sign-off figures: the sign-off slack check of the
final sources is run 018.

Worst paths (make paths)
------------------------

One session for each mode and corner, setup at SS and hold at FF, on the
final database with extracted parasitics (ps). Every figure on a path that
touches an SRAM rests on the SRAMs' typical view with a 0.90 / 1.10 derate,
and is an estimate.

.. code-block:: text

   mode     check     domain     slack depth  cells  nets   c2q check launch capture  skew  start -> end unit
   func     setup ss  core_clk    36.9    18  678.8   4.9 103.8  30.6  262.0   221.6 -40.4  u_eq -> u_eq
   func     setup ss  smp_clk    165.0    18 1013.6   2.9  95.1  32.9  243.9   207.8 -36.0  u_corr -> u_corr
   func     setup ss  ring_clk  4366.7     4  213.4   5.0 109.4  5000  185.4   158.3 -27.2  u_ring -> port
   func     hold ff   core_clk    14.1     0    0.0   0.1  37.3   7.8  152.2   177.1  24.9  u_fft -> u_fft
   func     hold ff   smp_clk     13.8     0    0.0   0.1  33.2   7.0  136.9   157.3  20.4  u_window -> u_window
   func     hold ff   ring_clk    15.2     0    0.0   0.1  38.0   7.4  102.2   120.4  18.2  u_regs -> u_regs
   shift    setup ss  scan_clk  3555.6    16  944.4  29.9  5398  34.1      -   262.4     -  port -> u_window
   shift    hold ff   scan_clk    13.0     4   75.0   3.7 229.4   9.4      -   275.8     -  port -> u_eq
   capture  setup ss  core_clk    36.9    18  678.8   4.9 103.8  30.6  296.8   252.3 -44.5  u_eq -> u_eq
   capture  setup ss  smp_clk    165.0    18 1013.6   2.9  95.1  32.9  242.3   206.2 -36.1  u_corr -> u_corr
   capture  hold ff   core_clk    14.1     0    0.0   0.1  37.3   7.8  171.3   198.7  27.4  u_fft -> u_fft
   capture  hold ff   scan_clk    11.6     3   49.5   2.9 175.0   6.7      -   198.9     -  port -> u_ring

   core_clk setup, func, worst five
   1  36.9  18 cells  u_eq.g_lane[1].z_sum[1][8] -> u_eq.g_lane[1].u_ramp_k1.partial_high[19]
   2  37.6  20 cells  u_fft.butterfly_re_q[58] -> u_fft.g_rotate[3].u_cmul.k2_high[24]
   3  37.9  17 cells  u_eq.g_mult[7].u_mult.b_q[0] -> u_eq.g_mult[7].u_mult.partial_low[17]
   4  38.9  20 cells  u_fft.u_twiddle.twiddle_sum[41] -> u_fft.g_rotate[3].u_cmul.k3_high[24]
   5  40.1  14 cells  u_demap.word[3] -> u_mapper.u_sram.u_macro/addr_in[3] (SRAM setup 50 ps)

Reading. core_clk setup is limited by logic depth in the equalizer's phase
ramp and the FFT's complex multipliers: 17 to 20 cells, 640 to 707 ps of
cell delay against 2 to 11 ps of wire, with the capture clock 38 to 45 ps
earlier than the launch clock (about 32 ps of it returned as reconvergence
credit). In capture mode the tree is about 35 ps longer on both ends and the
slack is the same. No SRAM read (clock to output) is among the five worst
of any domain; the only SRAM path among them ends at the mapper SRAM's
address pins. The +13.8 ps capture slack of run 015 was the same kind of
path before this layout's placement. What would be tried next: a register
stage inside the ramp's partial-product sum or the multiplier's k2/k3
adders (an RTL change), or SLVT on the cells of those cones, of which 0.57%
are used against 32% allowed. smp_clk is limited by the correlator's adder
tree (18 to 24 cells, about 1,000 ps). Hold at FF is limited by scan hops
into SI pins with 20 to 27 ps of later capture against 31 to 38 ps of clock
to output.

Clock controllers and the ring domain (make gatesim, occ step)
--------------------------------------------------------------

On the final netlist of this run:

.. code-block:: text

   CAPTURE  no  shift  core shift  smp shift  ring shift  core capture        smp capture         ring capture
   CAPTURE   1     10  0/10        0/10       10          2/0 444 444         2/0 678 678         1
   ...      (24 captures, every one 2/0 444 444 and 2/0 678 678, ring 1; shifts 3 to 12)
   RING  mode        windows  scan_clk rises  ring_clk rises  edges at each pin  stray edges  pins
   RING  functional        2              26              53             53..53            0  1030
   RING  shift            24             197             246           197..197            0  1030
   RING  capture          24              24              96             24..24            0  1030
   GATESIM PASS occ: both controllers, 24 captures of two pulses, no fast pulse in shift,
   ring domain on scan_clk in test mode and ring_clk in functional mode at 1030 clock pins

``make gatesim-faults`` on the same netlist: all 18 faults fail as they
should, among them the five ring clock faults.

Mutants on this RTL
-------------------

``signoff run --only lock,design,bench,coverage,mutants`` on this RTL with
the bench of ba681d5 (out folder of its own): 25 of 30 over all modules
(26 needed), 18 of 20 in control logic. The survivors and their answers:

=========== ================================================ ==========================================
survivor    change                                           answer
=========== ================================================ ==========================================
11 (all)    u_fft.symbol_m[5] stuck at 1                     proof by assertion: every M that reaches
                                                             the FFT is 32, 96, 160 or 480 (bit 5 set),
                                                             asserted in u_fft at each symbol start and
                                                             checked on every bench run
13 (all)    u_cnv.tx_quiet stuck at 0                        proof by assertion: the quiet flag never
                                                             silences a cycle that the FIFO reset view
                                                             does not, asserted in u_cnv and checked on
                                                             every bench run; a reset of the minimum
                                                             length stops the timeline before the FIFO
                                                             sides are released
17 (all)    u_fifo_tx.u_wr_gray_sync.sync_stage1[1] stuck    test: reset_smp now places twelve sample
            at 0                                             resets over transmit slots, not four. The
                                                             mutated bench of this run, with its four
                                                             resets, failed at three of nine seeds tried
                                                             (36, 66, 86: the next slot loses its
                                                             pilot), so the catch depends on where the
                                                             reset falls; with the twelve it is caught
                                                             (run 017)
19 (all)    u_regs.u_smp_status.peer_ready stuck at 1 in     reading, not a proof: a launch toward a
            the launch                                       sample domain in reset sends no request,
                                                             and only drops clears that the sample reset
                                                             makes void; no event is counted in the
                                                             sample domain before its view is released
20 (all)    u_eq.u_sram.bypass_q[1] inverted                 test: the SRAM wrapper unit test checks
                                                             every bit of the test bypass of each
                                                             wrapper, and fails with this change applied
                                                             by hand to sram_256x64; the top-level bench
                                                             runs in functional mode only, so the
                                                             sign-off count does not credit it
90 (ctrl)   u_fft.answered set a cycle early                 reading, not a proof: answered moves by at
                                                             most one cycle with no output effect
102 (ctrl)  u_demap.l1_last enable stuck at 1                not explained
=========== ================================================ ==========================================

Run 017 gives the count on the final bench.
