.. ============================================================================
.. 026-checks-fail-on-inf.rst  Project checks fail on INF, NaN and unparsed figures
.. ============================================================================

Run 026: project checks fail on INF, NaN and unparsed figures
=============================================================

The hand-off review of release 1.0 found that the insertion and skew check
took INF as a number. The timer writes ``INF`` or ``-INF`` for an arrival or
slack that does not exist, and Tcl takes both, and ``NaN``, as doubles:
``string is double`` passes them, a comparison with NaN is false without an
error, ``0.0/0`` ends a script with a domain error and ``format %f`` fails
on NaN. Each check of the routed database, the floorplan check and the
worst-path report were read for figures taken from the timer, the database
or a file, and each was probed with a bad input on the trial tree of run 022
(``cts.odb``, placement estimates) or its placement.

.. list-table:: Checks before the change, on the bad inputs of this run
   :header-rows: 1

   * - check
     - bad input
     - result before
   * - insertion and skew
     - one leaf buffer passes only the falling edge, so ``core_clk`` still
       reaches its 49 sinks with a rise arrival of -INF
     - fails for the wrong figure: min and mean ``-inf``, ``MISS func core_clk
       skew inf ps over 80 ps``; with -INF at every sink the skew
       (-INF less -INF) would end the session with a Tcl error (read, not
       run)
   * - capture timing
     - a false path to the D input of one ``u_fft`` register, whose setup
       slack is then INF
     - passes: the path search keeps slacks up to 1e9 ps, so the endpoint
       drops out (35,483 endpoints instead of 35,484)
   * - SLVT share and utilization
     - a copy of the trial tree without standard cells
     - fails on its own guard (``no standard cells``); a core of zero area
       would have given an INF share, and a netlist line that the pattern
       did not read was left out of the starting area without a word
   * - floorplan
     - the placed DEF without its DIEAREA statement (a die of zero size)
     - ``FAIL outline``, then a Tcl domain error at the aspect ratio (0 over
       0): exit 1, no line for the figure, later judgements not run
   * - worst-path report, join
     - one session report whose summary slack reads ``INF``
     - passes: the rows are copied as text

Fix
---

``check_database.tcl`` gives the checks on the database ``is_figure``
(a finite number below 1e20 in size, so that an infinity written out as a
large number counts too), ``figure`` (stops the check with the figure's name)
and ``percent`` (a share of a zero whole stops the check as INF or NaN). A
database that does not read now stops the check with its reason.

- Insertion and skew: a sink that its clock reaches without a finite
  arrival is a miss of its own; the other sinks are measured as before.
- Capture timing: every path slack must be finite. Each register data pin
  of the domain that data reaches must have a finite setup slack; a pin
  that no data reaches (scan enables held by case analysis, tied inputs) is
  counted in the report. A domain without a hold path is a miss.
- SLVT share and utilization: every share goes through ``percent``, the
  notched core area must be positive, and the netlist's cell statements
  (each closed by a line ``);``) must all be read.
- Floorplan: the aspect, notch, utilization and clock-pin figures must be
  finite, or the check prints ``FAIL`` under that judgement and stops. A
  port without a pin shape is a misplaced pin, not a Tcl error.
- Worst-path report: every term of a listed path must be finite, and the
  join accepts in each row only numbers of one decimal, or a dash where the
  term does not apply.

The clock and capture checks take ``CHECK_CONSTRAINTS``, as the worst-path
report did, so that a faulty copy of the constraints can stand in.

Faults
------

``make check-faults`` builds five more faulty inputs with
``flow/check_faults.tcl`` and expects each check to fail with the line
below, and the old faults still fail as they did.

.. list-table:: Faults that drive a figure to INF or NaN
   :header-rows: 1

   * - fault
     - bad input
     - check and expected line
   * - ``clock_edge``
     - ``func.sdc`` with ``set_case_analysis falling`` on the leaf buffer of
       the first ``u_fft`` register by name
     - clocks: ``MISS func core_clk: 49 of 17398 sinks have no finite
       arrival: {u_fft.answer_go$_SDFFE_PP0P_/CLK (rise -INF)} ...``
   * - ``setup_lost``
     - ``capture.sdc`` with ``set_false_path -setup`` to that register's D
     - capture: ``MISS core_clk: 1 of 35462 data pins with an arrival have no
       finite setup slack: {u_fft.answer_go$_SDFFE_PP0P_/D (INF)}``
   * - ``no_cells``
     - the trial tree with its 118,819 standard cells taken out
     - cells: ``MISS could not measure: SLVT share of logic cells is NaN (0 of
       0), not a finite number``
   * - ``no_die``
     - the placed DEF without DIEAREA
     - floorplan: ``FAIL aspect die width over height is NaN, not a finite
       number``
   * - ``paths_inf``
     - the report of a ``func`` session at ss on the trial tree, its core
       slack replaced by ``INF``
     - join: ``report_paths: ...paths_func_ss.rpt: slack is INF, not a
       number: func setup ss core_clk INF ...``

The five checks were run on the faults in the state before the change (the
clock and capture checks with only ``CHECK_CONSTRAINTS`` added); the results
are those of the first table.

Release database
----------------

On the database of run 022 the checks pass with the same figures. The
capture check also reports 35,462 ``core_clk`` and 9,887 ``smp_clk`` data
pins with an arrival and a finite setup slack, and 17,415 and 4,941 that no
data reaches.

.. list-table:: Figures on the database of run 022
   :header-rows: 1

   * - figure
     - run 022
     - this run
   * - insertion, core_clk func / capture (ps)
     - 275.9 / 303.1
     - 275.9 / 303.1
   * - insertion, smp_clk func / capture (ps)
     - 224.7 / 259.6
     - 224.7 / 259.6
   * - skew, core_clk / smp_clk (ps)
     - 16.3 / 11.1
     - 16.3 / 11.1
   * - SLVT share
     - 0.59%
     - 0.59%
   * - starting utilization
     - 53.95%
     - 53.95%
   * - capture setup, core_clk / smp_clk (ps)
     - +33.4 / +195.2
     - +33.4 / +195.2
   * - unconstrained endpoints in capture
     - 0
     - 0

``make paths`` passed with its 18 summary rows (six sessions, 2 min 57 s).
``make check-faults`` passed in 2 min 41 s.

The build folder was a copy of run 022's, whose stage stamps name that
run's folder, and this change alters two of their inputs
(``flow/flow.mk`` and ``tools/tools.mk``, for the fault recipes), so make
would have restarted the layout stages.
The targets were therefore run with ``-o`` on ``place.odb`` and ``cts.odb``,
and ``check-routed`` as its parts (``check-clocks check-cells
check-capture``, then ``check-floorplan`` on ``final.def``), because its
recursive make does not receive ``-o``.

Not covered
-----------

No input was found that gives a path of the timer a non-finite figure: the
timer refuses ``Inf`` as an input delay as out of range, ``inf``, ``nan`` and
``1e39`` in a Liberty table, and a table whose index repeats (0.009, 0.009)
gave a finite setup time. The guards of the worst-path sessions and of the
path slacks of the capture check were read, not seen to fail; the join's
guard was seen to fail on a faulty report. ``no_cells`` drives a share to
NaN by a zero count, not a figure of the database itself. The capture
reports of ``make views`` read slacks as the capture check did and were not
changed here.
