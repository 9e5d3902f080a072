.. ============================================================================
.. 017-function-checks.rst  Function checks of the final sources
.. ============================================================================

Run 017: function checks of the final sources
=============================================

``signoff run signoff/julier_bb.toml -j 2 --only lock,design,bench,mutants
--out /var/cache/fn3`` in the project folder at commit 8eea259, beside the
whole sign-off run 018 (a run of the function checks alone, with a folder
of its own).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        18 of 18 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 1431 s
   SIGNOFF PARTIAL julier_bb (not signed off): 4 passed

The mutant check catches 26 of 30 over all modules (26 needed) and 18 of 20
in control logic (14 needed). Against run 016's draw on the RTL of 01d4c9e
with the earlier bench (25 of 30), survivor 17, a bit of the transmit FIFO's
synchronized write pointer held at 0, is now caught by the twelve sample
resets spread over transmit slots. The survivors, each answered in run 016's
table:

.. code-block:: text

   survivor 11 (all): u_fft.symbol_m[5] stuck at 1            assertion on every run: M is supported
   survivor 13 (all): u_cnv.tx_quiet stuck at 0               assertion on every run: quiet flag redundant
   survivor 19 (all): u_regs.u_smp_status.peer_ready in launch  reading, not a proof
   survivor 20 (all): u_eq.u_sram.bypass_q[1] inverted          SRAM wrapper unit test catches it
   survivor 90 (control): u_fft.answered a cycle early          reading, not a proof
   survivor 101 (control): u_demap.l1_last enable stuck at 1    not explained

Survivor 101 is the change that run 016 numbered 102 and run 014 numbered
100; the draw numbers it by the design's other mutants.
