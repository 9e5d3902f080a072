.. ============================================================================
.. 021-c11-bench-case.rst  Function checks with the case of review row C11
.. ============================================================================

Run 021: function checks with the payload-port case after a core reset
======================================================================

``signoff run signoff/julier_bb.toml -j 4 --only
lock,design,bench,coverage,mutants --out /var/cache/fn019`` in the project
folder, on the sources of run 019 with the bench's new case for review row
C11 (the commit that records this run). Nothing else heavy ran beside it.

The case, in the reset_core run: after each of the eight core resets (40
ns, stepped one core cycle against ``smp_clk``), a six-beat symbol at M = 96
and 16-QAM waits at ``s_axis`` from the release. The bench checks that its
first beat is waiting in the first cycle with ``s_axis_tready`` high, that
it is taken whole on six consecutive cycles, that FRAME_ERRORS is 0 at least
400 ns after its last beat, and that the symbol after the last reset is
received with its 360 LLRs. Framed with the reset values (M = 480, QPSK)
the symbol would be 15 beats and discarded. In a copy of the bench, not
kept, a 15-beat symbol offered at each reset failed with 17 errors
(FRAME_ERRORS 28 to 32 after each reset), and so did wrong expectations
(15 beats, FRAME_ERRORS 1, 900 LLRs); source gaps and a source held off
across the reset failed the cycle and waiting checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        18 of 18 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 941 s
   SIGNOFF PARTIAL julier_bb (not signed off): 5 passed

Mutants: the same six survivors as runs 017 and 019 (11, 13, 19, 20 over all
modules; 90, 101 in control), so 26 of 30 and 18 of 20. The twelve bench
runs took 18.9 to 31.3 s together in ``tb/run_bench.sh`` before and after
the change, depending on the machine's load; the limit is 40 s.

Not run on the new bench: the gate-level simulations of the sign-off
gatesim check (the bench on both netlists). The release run, a whole run,
is the first to run them with this case.
