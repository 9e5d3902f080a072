.. ============================================================================
.. 025-reproducible-views.rst  Hand-off views reproducible by checksum
.. ============================================================================

Run 025: hand-off views reproducible by checksum
================================================

The views of release 1.0 (run 022) could not be checked by checksum. The
GDS carried its write date in every library and structure record, the
abstract's first comment named the folder it was written from, and the
capture reports printed the database, constraint and listing paths. Two
builds of the same database therefore differed in the GDS, and in the
abstract and the nine reports as soon as their folders differed. This run removes the dates and paths, commits the manifest of the
views, and adds two checks to ``make views``: the feed points of the static
drop against the abstract's supply pins, and capture endpoints whose slack
is not a finite number.

All builds ran on 2026-12-24 on a copy of run 022's flow database (routed
DEF and netlist byte for byte those of the release), with 2 threads for
the layout tool and the equivalence job.

1. Changes
----------

The changes below were made to the views scripts and their make targets.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``flow/gds.py``, ``flow/views_gds.py``
     - GDS written with KLayout's ``gds2_write_timestamps`` off: every date
       field of the library and structure records is 0
   * - ``flow/views_lef.py``
     - the first comment names ``julier_bb.raw.lef`` without its folder
   * - ``flow/views_reports.tcl``
     - reports name the database, constraints and listing by file name; an
       endpoint with an arrival and no finite slack fails the session
       (column ``untimed``); a slack, period or margin that is not a finite
       number is not measured and fails
   * - ``flow/views_feed_points.py``
     - new step of ``make views`` after the abstract: feed points against
       supply pins
   * - ``flow/views_check.py``
     - ``make views-manifest`` writes the view manifest, ``make views-check``
       builds the views again and compares them with it
   * - ``flow/views.mk``, ``tools/views.mk``
     - the equivalence run of the views is one call (``views_prove``) in the
       tool include, with an unchanged command; ``make views-faults`` runs
       each new check on a faulty input

Because ``flow/gds.py`` is an input of the GDS stage, ``make gds`` wrote
``final.gds`` again (3 min 19 s). It equals run 022's file record by record
except the 199 dated records, now 0. A second run of ``flow/gds.py`` on the
same DEF gave the same file (SHA-256 d3c9fdf2137f3be3...).

2. Two builds compared
----------------------

``make views-manifest`` built the views into one folder (8 min 3 s) and
wrote the manifest of the views from it. ``make views-check`` then built
them into a second folder (5 min 52 s) and compared them with that
manifest, which passed. A third build into another folder (7 min 4 s,
section 3) gave the same files again. Every file of the three folders has
the same SHA-256 (shortened to 16 digits in the table below).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, all three builds
     - against run 022
   * - ``julier_bb.gds``
     - f94672594cb58519
     - date records only
   * - ``julier_bb.lef``
     - 6040b3bd54882cf2
     - first comment only
   * - ``julier_bb.v``
     - f84e9f4a5a494666
     - same
   * - ``julier_bb.pg.v``
     - cdf59d3131967474
     - same
   * - ``julier_bb.spef``
     - 96208593e3fb7f13
     - same
   * - ``julier_bb_func_ss.lib``, ``_func_ff``, ``_capture_ss``, ``_capture_ff``
     - ef3edd1088906a3b, a03067a4a3945937, 83d0f0df0abf56b7, 86d0aa9eee7e8e5c
     - same
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - 7f5602c7a9986167, 12481c7555d8e52f, c00e4408eece6d62
     - same
   * - ``reports/`` (9 files)
     - as in the manifest of the views
     - paths, the ``untimed`` column and its note
   * - ``MANIFEST.tsv``
     - 7bce90a43d3ba293
     - follows the above

Every figure of the reports is that of run 022: capture setup at SS +33.4
ps (``core_clk``) and +195.2 ps (``smp_clk``), hold +38.4 and +41.3 ps at
SS and +13.8 and +14.6 ps at FF, no unconstrained or untimed endpoint, and
a scan-enable margin of +2,086.3 and +3,326.9 ps. At hold, 7 first
synchronizer stages of ``core_clk`` and 2 of ``smp_clk`` have no hold check,
as the crossings' exceptions state, and are counted apart.

No view holds a build folder, user or host name or date. The SDC copies
source the sign-off command's ``/opt/signoff/sdc.tcl``, an installed file,
as the constraints do; the netlists, SPEF and models name the layout tool
and its version.

3. Checks seen to fail
----------------------

``make views-check`` with ``VIEWS_MANIFEST`` naming a copy of the manifest
in which one digit of the scan-enable report's SHA-256 was changed built
the views and failed:

.. code-block:: text

   views_check: changed: reports/scan_enable_ss.rpt: sha256 0339fa3ded1d6331e9b2dcb217518a2c8f9ad1fec9d8d925a6f906dee6dea720 in the manifest, b339fa3ded1d6331e9b2dcb217518a2c8f9ad1fec9d8d925a6f906dee6dea720 built
   views_check: FAIL: 1 differences between ... and .../views_manifest_changed.tsv
   make: *** [flow/views.mk:102: views-check] Error 1

``make views-faults`` (57 s) on the second build passed, each check failing
on its faulty input:

.. code-block:: text

   views_feed_points: MISS VDD feed point (M9, 138.580, 140.984) lies in no M9 pin shape of VDD
   views_check: changed: julier_bb.lef: bytes 62859 in the manifest, 62858 built
   views_check: extra: julier_bb.pg.v (18738534 bytes) is not in the manifest
   views_check: changed: reports/capture_ff.rpt: sha256 a836bfeeeee2281d... in the manifest, e116dcd1c72ac797... built
   views_check: missing: julier_bb_func_ff.lib
   MISS core_clk has 1 endpoints with an arrival and no finite setup slack at ss: {u_eq.g_lane[1].u_ramp_k3.partial_high[22]$_DFF_P_/D}

The last input is ``capture.sdc`` with a setup false path to the worst
capture setup endpoint of ``core_clk``. That endpoint's slack becomes
infinite, and it leaves every path group without being listed as
unconstrained. The reports script of run 022 passed on it, with one
endpoint fewer and the next endpoint's slack as the worst:

.. code-block:: text

   before  core_clk  setup ss      35483     33.8        0.0         0             0
           capture_ss: PASS (0 misses)
   after   core_clk  setup ss      35483     33.8        0.0         0             0        1
           capture_ss: FAIL (1 misses)

The test of a value that is not finite was run alone in ``tclsh`` on INF,
-INF, NaN, an empty string and text, each taken as not measured. NaN and
unparsed values were not produced through the timer.

4. Feed points against supply pins
----------------------------------

``flow/views_feed_points.py`` reads the sign-off feed points line by line
(and checks them against a TOML reader) and the written abstract, and
requires every point to lie in a pin shape of its net on its layer and
every port of VDD and VSS, one for each bump, to hold a point. On the views
of run 022's database:

.. list-table::
   :header-rows: 1

   * - net
     - feed points
     - inside a pin of the net
     - ports
     - pin shapes (M8, M9)
     - points a port
   * - VDD
     - 144
     - 144
     - 24
     - 96 (48, 48)
     - 6
   * - VSS
     - 115
     - 115
     - 20
     - 79 (40, 39)
     - 3 to 6

All 259 feed points lie in pins of their own net, none on a shape's edge,
and every port holds at least one. This confirms the reading of the
abstract of run 022, except that VDD has 96 pin shapes, not 95. The
sources were not changed and the static drop was not run.

5. Not done
-----------

- The stage stamps of the flow hold the build folder's absolute path
  (``/work/rel/build/flow`` in the copied database), so ``make views`` in
  another folder would have rebuilt every layout stage from the floorplan,
  although every input hash matched. All builds above were therefore run
  with ``-o`` on ``final.odb``, ``final.def``, ``final.v`` and
  ``final.gds``, as in run 020. Stamps without the folder are a change of
  the flow's make file.
- The manifest of the views was written from this run's first build, on the
  database of run 022. It must be written again from the final sources
  once the constraints are split by speed grade, since the SDC copies and
  the reports will change.
- The documents that describe the views (*Tools*, section Views; the
  README's results table; *Julier-BB integration notes*, section 8) still
  describe the views of run 022 and were not changed here.
