.. ============================================================================
.. 036-mutant-survivors-of-1.2.rst  Mutant survivors of the mended block
.. ============================================================================

Run 036: mutant survivors of the mended release 1.2 sources
===========================================================

Run 035 left the mutant check at 25 of 30 (83.3%, bar 85%) at core_clk
0.8888 ns, because the mended RTL drew a new set of mutants. Each new
survivor was answered as earlier ones were (runs 027 and 031), and the
bench was given one check at the ports. The sign-off command then ran
``--only design,bench,coverage,mutants`` on a clean clone of 91ed1d5 with
``-j 4``, and ``make function-1250`` in the same clone, on 2026-12-25.

.. code-block:: text

   survivor  change                                         answer                                  result
   10        u_fft.symbol_m[5] stuck at 1                   proof fft_symbol_m (legal M only)        proved, PDR ~30 s; control bit 4 fails
   12        u_cnv.tx_quiet stuck at 0                      proof cnv_quiet (sample domain, test     proved, 1 to 2 s; control
                                                            mode 0)                                  cnv_live_late fails
   16        u_fifo_tx write-pointer sync bit 1 stuck at 0  bench check in reset_smp                 caught at 0.8888 and 0.800 ns
   19        shadow_gap[2] stuck at 0 in shown_empty        unit test shown_tb (smp_shown_gap_bit2)  fails on the mutant; no block-level
                                                                                                     input found, proof undecided
   20, 90    as in runs 027 and 031                         unit test, proof fft_answered            unchanged

Mutant 16 made the read side of the transmit FIFO take a word before the
slot opened, and then 7 of the 12 transmit slots that reset_smp cuts sent
only zeros in their pilot, each zero counted as an underrun, so no count
told it apart. reset_smp now requires at least 12 slots cut inside their
pilot and none of them all zero. Every legal M has bit 5 set, and the
register file refuses any other, so mutant 10 is proved equal under that
assumption only; that only legal M reaches the FFT engine is argued, not
proved at block level. Mutant 19 differs only when a forwarded G of 4
lands within a few cycles of a shown slot end, which the ring fetch
appears too slow to do; the proof with SLOT held was undecided at 1,376
frames.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed (18.9 s of simulation)
   PASS  coverage     3 of 3 items passed (98.94% lines, 98.20% branches)
   FAIL  mutants      2 of 3 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught
         fail pending/all: nothing fails under the pending row julier_bb:mutants:all: remove the row

``make function-1250`` gave the same, 26 of 30 and 19 of 20, with the same
survivors 10, 12, 19, 20 and 90. The only failing item was the pending row
itself, which was then removed, so ``signoff/pending`` is empty. Not run
here: a whole sign-off run of these sources.
