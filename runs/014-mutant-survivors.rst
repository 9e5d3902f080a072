.. ============================================================================
.. 014-mutant-survivors.rst  Bench cases for the reachable mutant survivors
.. ============================================================================

Run 014: mutants after two better tests
=======================================

``signoff run signoff/julier_bb.toml --only lock,design,bench,coverage,mutants``
at commit b529069, in the project folder.

Before, at fe5bac9, six mutants of the 30 drawn over all modules survived.
Two of them were reached by inputs inside the specification, and each got a
better test:

- Survivor 31 inverts the top bit of the positive saturation value of the
  third butterfly output's imaginary part in the FFT (0x7FFF becomes
  0xFFFF). The model showed that no bench case saturated that output
  positively: with the centred k0, the last pass puts no subcarrier on bins
  512 to 767. A new model case, level3_k512_m480_qam16 (three times the
  transmit level, k0 = 512), saturates it three times, and the fade run
  compares its LLRs and residuals with the model.
- Survivor 18 holds bit 1 of the transmit FIFO's synchronized write pointer
  at 0. The FIFO runs empty only at symbol boundaries, where that bit is 0,
  unless a sample domain reset cuts a symbol that is being written: the
  rest of it is then written after the release and discarded, and the FIFO
  runs empty at an arbitrary pointer. The reset_smp run now adds four such
  resets inside transmit slots. With the mutant the next transmit slot
  loses its pilot, which the run reports, at seed 6 and at two of three
  other seeds tried.

The bench's twelve runs pass in Verilator (30.4 s together) and in the
four-state simulator.

.. code-block:: text

   PASS  lock, design, coverage, bench (18 of 18)
   FAIL  mutants   2 of 3 items passed
                   fail pending/*: nothing fails under the pending row
                   julier_bb:mutants: remove the row

The items that passed are the two bars: 26 of 30 caught over all modules
(26 needed) and 17 of 20 in control logic (14 needed). The pending row was
then removed.

Survivors, with what is known of each:

- 12, u_fft.symbol_m[5] stuck at 1: every supported M (32, 96, 160, 480)
  has bit 5 set, and a refused M never reaches the FFT.
- 14, u_cnv.tx_quiet stuck at 0: the sample domain stops the slot sequence
  as soon as it sees a core reset, so the quiet flag never meets a running
  transmit slot after the FIFO reset ends.
- 20, peer_ready in the launch of u_regs.u_smp_status: a clear launched
  while the sample domain is in reset is lost, but that reset clears the
  counters itself, and no count can arrive between the release and the
  moment the clear would land.
- 21, u_eq.u_sram.bypass_q[1] inverted: the SRAM test bypass is selected
  only with test_mode high, which no functional run drives.
- 90 (control), u_fft.answered set one cycle early: the answer is read only
  at the end of pass four, several cycles after it arrives.
- 109 (control), u_slot.llr_active raised after a transmit DFT: it delays
  a receive IDFT start or the idle flag by at most two cycles.
- 100 (control), the enable of u_demap.l1_last held at 1: not explained.
  A bench phase with m_axis stalls beginning 4 LLRs further before the end
  of each of 24 receive symbols was written and did not catch it, so it was
  not kept.

The reasons for 12, 14, 20, 21, 90 and 109 come from reading the RTL; none
of them is a proof.
