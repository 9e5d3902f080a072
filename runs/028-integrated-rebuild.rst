.. ============================================================================
.. 028-integrated-rebuild.rst  The 1.125 GHz block rebuilt from the 1.0.1 sources
.. ============================================================================

Run 028: the 1.125 GHz block rebuilt from the 1.0.1 sources
===========================================================

The corrections of release 1.0.1 change the constraints (the core_clk
period now comes from the grade's file), the flow's make files and stamps,
the GDS writer, the checks and the views scripts, so every layout stage
ran again. This run rebuilt the default grade from an empty build folder
on the sources of commit fa8e65f and ran the project's checks and the
views on it, on 2026-12-24. The commits after fa8e65f that this record
names change tests, documents and the view manifest, and no input of a
layout stage.

Rebuild
-------

``make gds`` took 22 min 48 s, with at most 7.9 GB in one process, beside
other sessions of 2 to 4 threads. The routed DEF and netlist are those of
run 022 byte for byte, and the GDS, now written without dates, is the file
that run 025 wrote twice from run 022's DEF.

.. code-block:: text

   be2e9f78868dd9cf...  final.def   (run 022: be2e9f78868dd9cf...)
   f84e9f4a5a494666...  final.v     (run 022: f84e9f4a5a494666...)
   d3c9fdf2137f3be3...  final.gds   (run 025: d3c9fdf2137f3be3...)

Each stage's stamp now names its inputs inside the build folder relative
to it, so the stamps no longer depend on the checkout's folder.

Checks and views
----------------

``make check-routed`` gave the figures of run 022: ``core_clk`` insertion
275.9 ps in func and 303.1 ps in capture, skew 16.3 ps (``smp_clk`` 224.7
and 259.6 ps, 11.1 ps), SLVT 0.59% of logic cells, starting utilization
53.95%, at-speed capture passing, and the floorplan and scan rule with 0
failures. ``make check-faults`` ended with exit 0, each of its eleven
faulty inputs failing its check with the expected line.

``make views-manifest`` built the views (6 min 29 s; the proof of
``final.v`` passed) and wrote ``doc/views_manifest.tsv``. Against the
manifest of run 025, built from run 022's database with the scripts before
the grades, only the three SDC files differ, because each is now the
grade's file followed by the mode's. ``make views-check`` then built every
view again and found the 21 files equal to the manifest, byte for byte,
with no other file. ``make views-faults`` ended with exit 0: the feed point
check, the manifest comparison (a changed row, a missing and an extra file,
a changed byte) and the capture report (a setup false path to a judged
endpoint) each failed with the expected line.

``make unit`` passed, with the sample-domain tests after commit 7a90e61,
which turns u_cnv's assertion off in the case with a FIFO reset inside a
transmit slot (review row H7), and the tests of mutant survivors 19, 90 and
101. The four-state bench in the simulator
(its script in ``tools/``, with ``BENCH_PERIOD_NS=0.800``) passed 12 of 12.

Not run here: the sign-off command (the release run of 1.0.1 comes next),
the gate-level simulations (the netlist is run 024's byte for byte), and
``make paths``.
