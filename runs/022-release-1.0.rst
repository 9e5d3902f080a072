.. ============================================================================
.. 022-release-1.0.rst  Release 1.0: views and release sign-off run
.. ============================================================================

Run 022: release 1.0, views and release sign-off run of a clean checkout
========================================================================

A clean checkout of commit 89568a0 in a folder beside the project's (so
that the lock check reads the locked limits), with an empty build folder and
an empty pending list, alone on the machine: beside it ran only editing and
short Python scripts. In it, one after the other:

1. ``make views`` from 08:39 to 09:02 on 2026-12-24. It rebuilt every layout
   stage from the sources, synthesis to GDS, in 17 minutes (08:39 to
   08:56), and then built the views in 6 minutes.
2. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` from 09:02 to
   11:45: ``signoff run signoff/julier_bb.toml -j 4 --release`` (09:02 to
   11:37), then the project's own checks. Every stage was up to date, so
   nothing was rebuilt.

Commit 89568a0 differs from 00dd790, the sources of run 019, in the bench
(the case of review row C11, commit e597dd6, function checks in run 021),
the views scripts and the integration documents; no input of a layout stage
changed. The rebuilt DEF and netlist are byte for byte those of runs 018
and 019 (SHA-256 be2e9f78868dd9cf... and f84e9f4a5a494666...). Memory in
use peaked at 24.6 GB of 47 GB (sampled every 30 s), at 10:54, within the
sign-off command.

Views
-----

``make views`` passed. The equivalence job proved ``final.v`` equal to the
RTL (EQUIVALENT, exit 0; ``scan_en`` and ``test_mode`` held at 0, the eight
SRAMs compared at their pins), and the manifest found ``julier_bb.v`` to be
the proved netlist (SHA-256 f84e9f4a5a494666...). 21 files; the manifest
with its checksums is reproduced in *Julier-BB release 1.0*, section 3.
Against run 020's views (run 019's database), the netlists, SPEF and four
Liberty models are identical by SHA-256; the GDS differs only in the date
stamps of its library and structure records (compared record by record
with a short script, not kept), the LEF in its first comment, which names
the folder it was written from, and the reports in the database and
constraint paths that they print.

.. code-block:: text

   clock     check     endpoints   wns ps     tns ps violating unconstrained
   core_clk  setup ss      35484     33.4        0.0         0             0
   core_clk  hold ss       35484     38.4        0.0         0             0
   smp_clk   setup ss       9900    195.2        0.0         0             0
   smp_clk   hold ss        9900     41.3        0.0         0             0
   core_clk  hold ff       35484     13.8        0.0         0             0
   smp_clk   hold ff        9900     14.6        0.0         0             0
   unconstrained endpoints in capture mode: 0 at ss and at ff

   clock     SE pins  period   SE arr controller  setup   hold  offset   bound  margin
   core_clk    17353   888.8   1306.0      851.4   73.5   11.9   -40.2  2540.8  2086.3
   smp_clk      4928  1356.3   1305.6      669.3   73.0   10.7   -22.0  3963.2  3326.9

After the run, ``make doc-check`` in the same checkout found
``doc/pins.rst`` and ``doc/scan_chains.rst`` matching the rebuilt DEF and
netlist.

Release sign-off
----------------

.. code-block:: text

   signoff 1.6d: julier_bb (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    6 of 6 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 366 s
   PASS  crossings    15 of 15 items passed, 700 s
   PASS  grid         7 of 7 items passed, 740 s
   PASS  equiv        6 of 6 items passed, 953 s
   PASS  lvs          7 of 7 items passed, 1043 s
   PASS  coverage     3 of 3 items passed, 2115 s
   PASS  bench        18 of 18 items passed, 2151 s
   PASS  rtl          7 of 7 items passed, 2238 s
   PASS  power        6 of 6 items passed, 3530 s
   PASS  electrical   19 of 19 items passed, 3608 s
   PASS  parasitics   3 of 3 items passed, 3610 s
   PASS  slack        66 of 66 items passed, 3629 s
   PASS  corners      14 of 14 items passed, 3629 s
   PASS  ir           2 of 2 items passed, 4486 s
   PASS  macros       15 of 15 items passed, 5401 s
   PASS  routing      6 of 6 items passed, 7704 s
   PASS  exceptions   3 of 3 items passed, 7762 s
   PASS  constrained  26 of 26 items passed, 7765 s
   PASS  clocks       27 of 27 items passed, 7765 s
   PASS  sdc          32 of 32 items passed, 7766 s
   PASS  gatesim      24 of 24 items passed, 8045 s
   PASS  drc          3 of 3 items passed, 8936 s
   PASS  mutants      2 of 2 items passed, 9303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The report marks the run as a release (``"release": true``, nothing not
run). The record check compared the 17 figures of ``runs/signoff.csv``
(written by run 019) with this run's and found each within its tolerance;
they are equal. The notes that the command printed are those of run 019
(the SRAMs as black boxes in LVS and DRC, 114 of 570 DRC windows, 77,423
markers in 16 rules that stock blocks break too, static drop with ideal
supplies, SRAM paths and power as estimates, 1,715 of 70,753 RTL compare
points on random cycles, equivalence with ``scan_en`` and ``test_mode`` at
0), with the survivors:

.. code-block:: text

   mutants   all 26 of 30 (86.7%, bar 85%), 2 others proved equivalent;
             control 18 of 20 (90%, bar 70%); survivors 11, 13, 19, 20
             (all) and 90, 101 (control), as in runs 017, 019 and 021

Figures (report.json; estimate where a path or cell belongs to an SRAM):

.. code-block:: text

   mode     setup SS   setup TT   setup FF   hold SS   hold TT   hold FF   (ns)
   func     0.04116    0.15687    0.21262    0.03788   0.02265   0.01333
   shift    0.43707    0.55520    0.61896    0.03788   0.02265   0.01333
   capture  0.03922    0.15382    0.21047    0.03788   0.02265   0.01333

   drop     VDD 2.1136% (14.8 mV), VSS 2.3789% (16.7 mV)
   power    101.21 mW, of which 54.42 mW in the SRAMs, 12.50 mW clock
   coverage 98.91% of lines, 98.15% of branches
   bench    12 runs pass; 1,360 FFT cycles, window update 10 cycles
   size     105,643 synthesized cells, 114,568 placed, wire 689,342 um

The project's checks
--------------------

``make`` then ran ``check-routed check-faults gatesim gatesim-faults`` on
the same database, each passing, with the figures of run 019:

.. code-block:: text

   check_clocks   func core_clk 275.9 ps skew 16.3 ps; func smp_clk 224.7 ps
                  skew 11.1 ps; capture 303.1 and 259.6 ps; PASS
   check_cells    SLVT 672 of 114568 cells, 0.59%; utilization 53.95% at
                  the start, 55.88% in this database; PASS
   check_capture  core_clk +33.4 ps, smp_clk +195.2 ps setup; hold +38.4
                  and +41.3 ps; 0 unconstrained endpoints; PASS
   check_floorplan  0 failed; 40 chains, 23,294 flops, longest 599
   check-faults   every check fails on its faulty copy
   GATESIM PASS scan: 40 chains, 1877 shift cycles, capture unloaded
   GATESIM PASS xcheck: every control output known from the second edge
                after reset
   GATESIM PASS occ: both controllers, 24 captures of two pulses, no fast
                pulse in shift, ring domain on scan_clk in test mode and
                ring_clk in functional mode at 1030 clock pins
   gatesim-faults 0 faults not caught

The controllers' pulse table of this run is line for line that of run 020.
Make ended with exit 0.

Conclusion
----------

Release 1.0 is signed off: the release bars passed on a clean checkout of
89568a0, and its views were built by make in the same checkout. Commit
89568a0 is the sources of release 1.0 (*Julier-BB release 1.0*).
