.. ============================================================================
.. 024-bench-at-both-grades.rst  Bench and gate checks at both core_clk grades
.. ============================================================================

Run 024: the bench and the gate-level checks at both core_clk grades
====================================================================

The bench and the gate-level checks of release 1.0 were run at the
core_clk periods of both speed grades, 0.8888 ns (1.125 GHz) and 0.800 ns
(1.25 GHz), on the RTL of release 1.0 and on the routed netlist of run 022.
The sign-off command ran with the default design description and with
``design_1250.json``, which differs from it only in the core_clk period.
Every run passed. No case fails at 0.800 ns.

Changes before the run
----------------------

The bench took only 0.88 to 0.8977 ns. Outside that window it printed an
error and then cleared its error count, so a run at 0.800 ns went on at
0.8888 ns and ended in BENCH PASS (bench of commit 0f4f50b):

.. code-block:: text

   ERROR 0.0 ns: +period_ns=0.8000 is not the core_clk period
   test workload seed 1 core period 0.8888 ns
   FIGURE fft_cycles 1360
   ...
   BENCH PASS

Commit a45806b makes the bench take 0.8888 and 0.800 ns, each within 1%,
and end at once with BENCH FAIL on any other period. Each place in the
bench where the core period or the ratio of the core and sample clocks
matters was read again, and the following now follow the period given.

- The minimum gaps come from the derivation of the baseband
  specification, section 5.3, at the run's period: 2, 3, 3 and 3 symbols
  for M = 32, 96, 160 and 480 at 0.8888 ns, as its table, and 2, 2, 3 and 3
  at 0.800 ns, where the symbol is 1,736.1 core cycles. The modes run thus
  takes M = 96 at a gap of 2 at 0.800 ns.
- The resets of all domains together step core cycles across a whole
  ring_clk cycle: 12 steps at 0.8888 ns and 13 at 0.800 ns, against 8 before
  at both. The other kinds step across a whole cycle of the other clock
  with their 8 steps at both periods, and keep them.
- The workload checks that its worst FFT ends inside the symbol period
  (1,360 cycles are 1,208.8 ns at 0.8888 ns and 1,088.0 ns at 0.800 ns, of
  1,388.9 ns).
- The counter case checks that its gap of one symbol is below the minimum
  at the run's period.

The reset lengths (four ring_clk cycles, the slowest clock at both
periods), the ring time-outs, the waits in symbols and the status wait of
450 ns depend on ring_clk or smp_clk alone and were left as they were.
``tb/run_bench.sh`` takes ``BENCH_PERIOD_NS`` and adds it to every run as
``+period_ns``.

The gate-level benches ran core_clk at 888 ps. Commits e6bc59c and
ec2de55 give them ``GATE_CORE_PERIOD_PS`` (888.8 ps by default, in 100 fs
steps), refuse a period of neither grade, and make ``tools/gate_sim.sh``
fail unless the log holds exactly one line of the period that ran, which
reads as a number and equals the one asked for. Commit 2e7a443 adds two
faulty inputs to ``make gatesim-faults``: 850 ps and ``inf``.

Commands
--------

In ``/work/wt_bench`` at commits a45806b (bench) and 2e7a443 (gate
checks), four threads at most, one command at a time except the gate runs
of the two periods, which ran side by side with two threads each:

.. code-block:: text

   signoff run signoff/julier_bb.toml --only bench,coverage -j 4 \
       --out /var/cache/wt_bench_build/so_0888
   signoff run signoff/julier_bb.toml -D design=design_1250.json \
       --only bench,coverage -j 4 --out /var/cache/wt_bench_build/so_0800
   make bench BENCH_PERIOD_NS=0.8888 BENCH_BUILD=build/tb/make_0.8888
   make bench BENCH_PERIOD_NS=0.800 BENCH_BUILD=build/tb/make_0.800
   make gatesim GATE_NETLIST=/var/cache/rel_build/flow/final.v \
       GATE_CORE_PERIOD_PS=888.8 GATESIM_BUILD=build/gatesim_888.8
   make gatesim-faults (the same variables)
   make gatesim and gatesim-faults with GATE_CORE_PERIOD_PS=800
       GATESIM_BUILD=build/gatesim_800

Results
-------

The results at the two periods follow.

.. list-table::
   :header-rows: 1

   * - check
     - 0.8888 ns (888.8 ps)
     - 0.800 ns (800 ps)
   * - sign-off bench
     - PASS, 18 of 18 items, 177 s
     - PASS, 18 of 18 items, 149 s
   * - period applied (command's reading)
     - 0.888 ns
     - 0.8 ns
   * - FFT cycles, worst
     - 1,360 (1,208.8 ns)
     - 1,360 (1,088.0 ns)
   * - window update, smp_clk cycles
     - 10
     - 10
   * - twelve runs in the simulator (command's figure)
     - 28.2 s
     - 28.8 s
   * - sign-off coverage
     - PASS, 98.907% of lines (3,530 of 3,569), 98.153% of branches
       (1,647 of 1,678)
     - PASS, the same counts and the same uncovered lines
   * - ``make bench``
     - 12 of 12, 27.4 s
     - 12 of 12, 27.0 s
   * - ``make gatesim``, scan
     - PASS, 40 chains, 1,877 shift cycles, 8,886 flops changed by the
       capture
     - PASS, the same
   * - ``make gatesim``, xcheck
     - PASS
     - PASS
   * - ``make gatesim``, occ
     - PASS, 24 captures of two core pulses of 444.4 ps, 1,030 ring clock
       pins
     - PASS, 24 captures of two core pulses of 400.0 ps, 1,030 pins
   * - ``make gatesim-faults``
     - 20 faulty inputs, 0 not caught
     - 20 faulty inputs, 0 not caught

Failures shown
--------------

The bench at periods of neither grade, each run alone
(``+test=workload +seed=1``), ends at time 0 with one error:

.. code-block:: text

   ERROR 0.0 ns: +period_ns=0.8500 is not the core_clk period of a grade (0.8888 or 0.8000 ns within 1%)
   BENCH FAIL
   ERROR 0.0 ns: +period_ns=0.7000 is not the core_clk period of a grade (0.8888 or 0.8000 ns within 1%)
   BENCH FAIL

So did 0.7919, 0.8081, 0.8798, 0.8977, 0.8978, nan and inf, while 0.792,
0.8, 0.808, 0.88, 0.8888 and 0.897 passed (registers run). 0.8977, the old
upper end, now fails, because it is 1.0014% above 0.8888 ns.

``tools/gate_sim.sh`` refused ``nan``, ``abc``, ``8e2``, ``-800`` and a
trailing space as periods before starting the simulator. On copies of the
project whose occ bench printed a wrong period line, not kept, each run
printed GATESIM PASS from the bench and still failed:

.. code-block:: text

   GATESIM FAIL occ: core_clk period line unread: NOTE core_clk period inf ps
   GATESIM FAIL occ: core_clk period line unread: NOTE core_clk period nan ps
   GATESIM FAIL occ: core_clk period line unread: NOTE core_clk period 888.8  ps
   GATESIM FAIL occ: 2 lines of the core_clk period in build/gatesim/occ.log
   GATESIM FAIL occ: core_clk ran at 800.0 ps, 888.8 ps asked for

Not run, and open
-----------------

Not run at either period: the mutant check, the sign-off gatesim check (the
bench on the synthesized and routed netlists), the power workload and the
four-state bench (its script in ``tools/``), which passes no period and
runs at the bench's default of 0.8888 ns. The gate-level checks ran on the
netlist of release 1.0, not on a netlist closed at 800 ps.

The transmit deadline is G x 1,562.5 - M/2 - 1,440 core cycles after the
end of a receive slot, as *Julier-BB ports and registers*, section 3.2,
states it, and the slot sequencer counts it so at every period. At 0.800 ns a gap is G x 1,736.1 cycles, so
the deadline falls G x 173.6 cycles (G x 139 ns) earlier than M/2 + 1,440
cycles before the transmit slot, and a stalled ``m_axis`` loses receive
symbols earlier than at 0.8888 ns. No bench case times the deadline at
either period; the backpressure run checks only that symbols are dropped
and counted. The specification's figures in core cycles (1,562.5 a symbol,
the minimum gap table, the engine budgets) are those of 1.125 GHz.
