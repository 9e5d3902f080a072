.. ============================================================================
.. 030-c12-functional-eco.rst  Functional ECO for C12 on the routed 1.0.1 block
.. ============================================================================

Run 030: functional ECO for C12 on the routed 1.0.1 block
=========================================================

Design fault C12 (*Julier-BB design review*) is fixed in the RTL patch of
release 1.1 (``eco/rtl.patch``): u_slot answers a pass-five question asked
in the first cycle of a receive slot as that slot's first. This run made
the change on the routed database of release 1.0.1 instead of laying the
block out again, with ``make eco`` on the sources of commit 6ddb746 and the
1.0.1 build of run 029 as its base, on 2026-12-24.

Base and resynthesis
--------------------

The base check found ``build/flow/final.def`` and ``final.v`` equal to
``eco/base.sha256``, run 022's files, and no stage of the base ran again.
The patched copy was synthesized by the flow's own step in 50 s: 105,327
cells (the 1.0.1 netlist has 105,651; the resynthesis is the reference of
the equivalence checks, not a layout input).

The change
----------

The fix changes a register's next state only in a cycle where
``receive_begin`` is high. In that cycle the released logic clears
``rx_count`` and ignores ``fft_rx_ask``. The first layout of the stage
(not kept) followed the RTL literally and put ``receive_begin ? 0 :
rx_count`` in front of every load of the count. That placed the slot
sequencer's phase decode ahead of the count comparator, and the worst
path, from ``u_slot.phase_holdoff[1]`` to ``u_slot.rx_drop_seen[0]``, missed
setup by 138.6 ps at SS:

.. code-block:: text

   611.64 ^ _180138_/Y (AND2x2)                    in_receive, with the reset
   650.53 ^ eco_c12_receive_begin/Y (AND2x4)
   690.43 ^ eco_c12_rx_count_now_1/Y (OR2x2)
   ...    count comparator, drop decision, FAx1
  1213.33 ^ u_slot.rx_drop_seen[0]/D              slack -138.56

The stage now leaves the released logic and its timing alone, and gives
each changed register the fixed RTL's next state for that cycle through
one cell at its data input: ``rx_count[0]``, ``fft_rx_pilot`` and
``fft_rx_go`` OR in the question, ``eq_pilot_pending`` ORs in the question
where the flag is clear, and ``rx_drop_seen`` takes ``fft_rx_lost +
rx_yield_drop`` in place of a count that held a drop for the question.
The 17 cells are:

.. code-block:: text

   receive_begin, its inverse, rx_ask      AND2x4, INVx1, INVx1
   first question                          AND2x2
   rx_count[0], fft_rx_pilot, fft_rx_go    OR2x2 x 3
   eq_pilot_pending                        AO21x1
   cfg_tx_symbols != 0                     AND4x1 x 2, AND2x2
   rx_yield_drop (inverted)                OR5x1
   two-bit sum of lost and yield drop      NOR2x1, AND2x2, NOR2x1
   rx_drop_seen[1:0]                       AO22x1 x 2

Each cell went on the nearest free sites to the cells that it connects,
0.02 to 0.41 um from that point. 60 fillers came out under them and 4 went
back beside them (``ECO_FILLER_*``). The stage destroyed the wires of the
40 nets on the new cells and routed them again, incrementally, with 0
router violations, and found no base cell moved or resized. The stage took
7 min, the finish 2 min (0 markers of the router's rule check) and the GDS
2 min.

Why not metal-only
------------------

The 1.0.1 block carries no spare cells, so a fix can only add cells on
free sites and take out the fillers there. The next implementation should
carry spare cells beside each control unit (the slot sequencers of both
domains, the FFT and DFT engines' control, the register file, the
converter interface and the window control), placed after global
placement with their inputs tied and kept by dont_touch: in each group four
INVx1, four AND2x2, four OR2x2, two NAND2x1, two NOR2x1, two AO21x1, two
AO22x1, one AND4x1 and one OR4x1, 22 cells, 154 over the seven units
(0.13% of the logic cells), and two free scan flops in each domain's
chains, which the tree builder must be able to reach. This fix needed 17
cells of these kinds (its OR5x1 can be an OR4x1 and an OR2x2).

Results
-------

.. code-block:: text

   equivalence of final.v: pass, equivalent; reference 2 s, proof 119 s   (make eco-equivalence)
   PASS  equiv        6 of 6 items passed, 365 s
   FAIL  frozen       6 of 7 items passed, 533 s
         fail logic: 6 changes: u_slot.eq_pilot_pending, u_slot.fft_rx_go,
         u_slot.fft_rx_pilot, u_slot.rx_count[0], u_slot.rx_drop_seen[0] and 1 more
   cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40

The trial sign-off (``--only frozen,equiv,rtl``) ran with ``except``
empty. The frozen logic check named exactly the six registers whose next
state the fix changes, and every other kept item (ports, netlist, clock
tree, placement, pins, pin order, outline) passed. Those six now stand
under ``except`` in ``signoff/julier_bb_eco.toml``, with the reason. The
rtl check passed, with 1,716 of 70,753 compare points of the correlator's
sums resting on random cycles, as on the base.

``make eco-paths`` timed every mode at SS and FF on the ECO database, one
session each:

============ ===================== ===================== ==========================
mode         worst setup at SS     worst hold at FF      through the ECO's cells
============ ===================== ===================== ==========================
func         +33.4 ps (core_clk)   +13.8 ps (core_clk)   setup +118.3, hold +52.8 ps
capture      +33.4 ps (core_clk)   +13.8 ps (core_clk)   setup +118.3, hold +52.8 ps
shift        +432.4 ps (core_clk)  +13.8 ps (scan_clk)   setup +4,074.3, hold +52.8 ps
============ ===================== ===================== ==========================

The worst paths of the block are those of the base. ``make
eco-check-routed`` gave the base's clock figures (core_clk insertion 275.9
ps in func and 303.1 ps in capture, skew 16.3 ps; smp_clk 224.7 and 259.6
ps, 11.1 ps), SLVT 0.59%, 114,585 logic cells (the base's 114,568 and 17),
55.88% utilization, capture passing with 0 unconstrained endpoints, and 40
chains with the longest at 599 flops.

``make eco-views-manifest`` built the hand-off views of the ECO database
(the proof of ``final.v`` passed) and wrote ``doc/views_manifest_1_1.tsv``.
Against the 1.0.1 manifest the GDS, the two netlists, the SPEF, the four
timing models and the capture and scan-enable reports differ; the abstract
and the three SDC files are the same.

``runs/layout_eco.png`` is drawn by ``make eco-picture`` from the ECO's
DEF.

What was not run here: the bench, coverage, mutants and gate-level
simulations of the patched copy, and the sign-off's layout checks, which
follow in the ECO's sign-off.
