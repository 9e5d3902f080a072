.. ============================================================================
.. 037-release-1.2.rst  Release 1.2: release sign-off run and views
.. ============================================================================

Run 037: release 1.2, release sign-off run and views of a clean clone
=====================================================================

A clean clone of commit c32a201 (c32a201888a819535bd7d3d83aa07811afa1a428)
in a folder beside the project's (so that the lock check reads the locked
limits), with an empty build folder and an empty ``signoff/pending``,
alone on the machine: beside it ran only editing, the reading of reports
and one check of the document tables in the project's folder, which
rebuilt nothing. In it, one after the other, on 2026-12-26:

1. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` from 00:40:28
   to 02:26:40 (exit 0). It rebuilt every layout stage from the sources,
   synthesis to GDS, in 11 min 22 s (to 00:51:50), ran ``signoff run
   signoff/julier_bb.toml -j 4 --release`` from 00:51:51 to 02:20:05
   (1 h 28 min), and then the project's own checks (``check-routed``,
   ``check-faults``, ``gatesim``, ``gatesim-faults``) to 02:26:40.
2. ``make views-check`` from 02:26:40 to 02:30:11 (exit 0).
3. After the views: ``make doc-check``, ``make -j2 bench-faults`` and
   ``make function-1250`` (section "After the views").

Memory was not sampled in this run; in run 035, on the same sources but
two files, the largest process held 14.8 GB.

Commit c32a201 differs from b02784f, the sources of run 035, in the
crossing entry of the receive FIFO (7525137), the unit tests and proofs of
the mutant survivors (376d185), the reset_smp check and the make targets of
the fault cases (91ed1d5), and in documents and run records. No RTL file,
constraint, flow script or tool invocation differs, and the rebuilt DEF
and netlist are byte for byte those of run 035 (SHA-256
122fa2e633546d94... and a6d337b926692530...).

Release sign-off
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 88 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  crossings    15 of 15 items passed, 552 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  grid         7 of 7 items passed, 1135 s
   PASS  coverage     3 of 3 items passed, 1319 s
   PASS  placement    4 of 4 items passed, 1351 s
   PASS  bench        18 of 18 items passed, 1356 s
   PASS  parasitics   3 of 3 items passed, 1923 s
   PASS  electrical   19 of 19 items passed, 1925 s
   PASS  slack        66 of 66 items passed, 1938 s
   PASS  corners      14 of 14 items passed, 1939 s
   PASS  power        6 of 6 items passed, 2252 s
   PASS  rtl          7 of 7 items passed, 2344 s
   PASS  ir           2 of 2 items passed, 3045 s
   PASS  macros       15 of 15 items passed, 3123 s
   PASS  gatesim      24 of 24 items passed, 4198 s
   PASS  constrained  26 of 26 items passed, 4271 s
   PASS  exceptions   3 of 3 items passed, 4271 s
   PASS  clocks       27 of 27 items passed, 4271 s
   PASS  sdc          32 of 32 items passed, 4271 s
   PASS  routing      6 of 6 items passed, 4542 s
   PASS  drc          3 of 3 items passed, 4918 s
   PASS  mutants      2 of 2 items passed, 5293 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS julier_bb: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The report marks the run as a release (``"release": true``, nothing not
run). The record check compared the 15 figures of ``runs/signoff.csv``
(written by run 035) with this run's and found each equal, so the record
was not renewed. The bench ran its twelve runs at ``core_clk`` 0.8888 ns
with the 1.125 GHz design description. The notes: the SRAMs as black boxes
in LVS and DRC; the DRC deck on 114 of the die's 570 windows, with 78,250
markers in 16 rules that stock blocks break too not judged; static drop
with ideal supplies at the 144 VDD and 115 VSS points of
``signoff/power_sources.toml``; SRAM paths and power as estimates; 1,707 of
71,026 RTL compare points resting on 20,000 random cycles; equivalence
with ``scan_en`` and ``test_mode`` at 0; crossings with the ``core_rst_n``
entry listed with a reason and not verified. The mutant check drew the set
of run 036, with the same survivors:

.. code-block:: text

   mutants   all 26 of 30 (86.7%, bar 85%), 2 others proved equivalent;
             control 19 of 20 (95%, bar 70%); survivors 10, 12, 19, 20
             (all) and 90 (control)

Figures (report.json; estimate where a path or cell belongs to an SRAM):

.. code-block:: text

   mode     setup SS   setup TT   setup FF   hold SS   hold TT   hold FF   (ns)
   func     0.04223    0.15620    0.21205    0.03646   0.02127   0.01327
   shift    0.47736    0.58057    0.63888    0.03646   0.02127   0.00855
   capture  0.04115    0.15272    0.20967    0.03646   0.02127   0.01327

   drop     VDD 2.1256% (14.9 mV), VSS 2.3831% (16.7 mV)
   power    101.28 mW, of which 54.40 mW in the SRAMs, 12.41 mW clock;
            internal 58.94, switching 12.25, leakage 1.10 mW
   coverage 98.94% of lines (3,623 of 3,662), 98.20% of branches (1,689 of 1,720)
   bench    12 runs pass; 1,360 FFT cycles, window update 10 cycles
   size     106,779 synthesized cells, 115,451 placed, wire 691,133 um
   clocks   latency 280.5 ps, skew 110.0 ps across domains, port skew 92.0 ps,
            clock slew 29.8 ps

The project's checks
--------------------

``check-routed`` passed:

.. code-block:: text

   mode     clock      sinks  timed   min ps  mean ps   max ps  skew ps
   func     core_clk   17415  17415    250.0    256.3    265.1     15.1
   func     smp_clk     5013   5013    212.8    216.6    221.4      8.5
   capture  core_clk   17415  17415    284.6    290.9    299.7     15.1
   capture  smp_clk     5013   5013    239.6    243.3    248.1      8.5

   SLVT 631 of 115,451 logic cells (0.55%); utilization at the start
   54.26%, this database 56.19%

   clock     endpoints   wns ps     tns ps violating   hold ps unconstrained
   core_clk      35518     36.5        0.0         0      36.5             0
   smp_clk       10024    130.3        0.0         0      48.5             0

   scan_chains   40 chains, 23374 flops, longest 599
   utilization   cells and macros 56.2% of 45600 um2 (target 54.0%,
                 52.0% to 58.0%), with taps 56.6%

``check-faults`` passed: each of its eleven faulty inputs failed its check
as it must. ``gatesim`` passed on ``final.v`` at 888.8 ps: 40 chains
shifted through (1,877 shift cycles, chains of 507 to 599 flops), every
control output known from the second edge after reset, both clock
controllers with 24 captures of two pulses and the ring domain on
``scan_clk`` in test mode at 1,031 clock pins. Each of the 24 captures
gave two fast pulses and no scan pulse in each fast domain, 444.4 ps wide
in the core domain and 678.0 ps in the sample domain, and one ``scan_clk``
edge to the ring domain. ``gatesim-faults`` caught each of its 20 faults.

Views
-----

``make views-check`` proved ``final.v`` equal to the RTL (EQUIVALENT,
exit 0, with ``scan_en`` and ``test_mode`` held at 0 and the eight SRAMs
compared at their pins), found all 259 feed points inside a supply pin of
their net in the abstract (VDD 144 in 24 ports, VSS 115 in 20 ports),
wrote the capture and scan-enable reports (every one passing) and
compared the 21 files with the committed manifest:

.. code-block:: text

   views_manifest: julier_bb.v is the netlist proved equal to the RTL (a6d337b926692530)
   views_manifest: 21 files in build/views/MANIFEST.tsv
   views_check: PASS: the 21 files of doc/views_manifest.tsv are built, byte for byte, and no other

   capture at SS   core_clk setup +36.5 ps, hold +36.5 ps; smp_clk setup +130.3 ps, hold +48.5 ps
   capture at FF   core_clk hold +13.4 ps, smp_clk hold +14.6 ps; 0 unconstrained endpoints
   scan enable     core_clk margin +1,078.9 ps (bound 2,547.9), smp_clk +3,017.5 ps (bound 3,953.9)

So the views of release 1.2 are those of ``doc/views_manifest.tsv`` as
committed in b058e25 (run 035's build), and a rebuild from c32a201 gives
them again, byte for byte.

After the views
---------------

In the same clone, after the views, with nothing else running:

.. code-block:: text

   make doc-check       doc/pins.rst and doc/scan_chains.rst match final.def and final.v
   make -j2 bench-faults  11 of 11 runs pass at 0.8888 ns (12.0 s) and at 0.800 ns
                        with the 1.25 GHz define (12.7 s); 648 s with both builds
   make unit            every unit test passes (364 s)
   make proofs          26 of 26 proofs and controls give their expected verdict (116 s)
   make function-1250   design, bench 18 of 18, coverage 98.88% / 98.14%,
                        mutants 26 of 30 (86.7%) and 19 of 20 (95%) at 0.800 ns,
                        survivors 10, 12, 19, 20 and 90; SIGNOFF PARTIAL (4 passed,
                        the others not run, as the target intends); 322 s


Not run here: ``make views-faults`` and ``make paths``.
