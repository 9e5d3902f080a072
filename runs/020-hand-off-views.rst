.. ============================================================================
.. 020-hand-off-views.rst  Hand-off views and test deliverables of run 019's database
.. ============================================================================

Run 020: hand-off views and test deliverables of the closing database
=====================================================================

``make views`` with the views scripts of commit 7e7b211, on the routed
database of run 019 (``FLOW_BUILD`` pointed at that run's build folder, and
make told with ``-o`` not to remake its final files), with
two threads for the equivalence proof, from 05:34 to 05:43 beside run 019. This was a
working run: the views of release 1.0 are to be built by make in a clean
checkout of the release commit. The layout inputs of 7e7b211 are those of
run 019's commit 00dd790.

Views
-----

The target passed. The equivalence job proved ``final.v`` equal to the RTL
(exit 0, proof 105 s), and the manifest found ``julier_bb.v`` to be that
file (SHA-256 f84e9f4a5a494666...). The manifest:

.. code-block:: text

   file                      stage                                            corner  mode      bytes
   julier_bb.gds             gds: final.gds, SRAMs drawn from LEF abstracts   -       -         177745368
   julier_bb.lef             finish: final.odb, abstract with bump pins       -       -         62889
   julier_bb.v               finish: final.v, proved equal to the RTL         -       -         15165012
   julier_bb.pg.v            finish: final.odb, with supply pins              -       -         18738534
   julier_bb.spef            finish: final.odb, one model for all corners     ss ff   -         122052815
   julier_bb_func_ss.lib     finish: final.odb, extracted                     ss      func      831832
   julier_bb_func_ff.lib     finish: final.odb, extracted                     ff      func      826481
   julier_bb_capture_ss.lib  finish: final.odb, extracted                     ss      capture   845713
   julier_bb_capture_ff.lib  finish: final.odb, extracted                     ff      capture   834407
   func.sdc, shift.sdc, capture.sdc   constraints, unchanged
   reports/ (9 files)        finish: final.odb, extracted                     ss, ff  capture

At-speed capture timing per domain
----------------------------------

``build/views/reports/``, capture mode (``capture.sdc``), extracted wires,
clocks propagated, one corner a session. Slack rests on the SRAMs' typical
view where a path touches an SRAM (estimate).

.. code-block:: text

   capture_ss on final.odb
   clock     check     endpoints   wns ps     tns ps violating unconstrained
   core_clk  setup ss      35484     33.4        0.0         0             0
   core_clk  hold ss       35484     38.4        0.0         0             0
   smp_clk   setup ss       9900    195.2        0.0         0             0
   smp_clk   hold ss        9900     41.3        0.0         0             0
   unconstrained endpoints in capture mode: 0

   capture_ff on final.odb
   core_clk  hold ff       35484     13.8        0.0         0             0
   smp_clk   hold ff        9900     14.6        0.0         0             0
   unconstrained endpoints in capture mode: 0

The worst capture setup paths of ``core_clk`` (from
``capture_core_clk_setup_ss.rpt``):

.. code-block:: text

   rank  slack depth  start unit  end unit  start -> end
   1      33.4    17  u_eq        u_eq      u_eq.g_lane[1].z_q[1][11] -> u_eq.g_lane[1].u_ramp_k3.partial_high[22]
   2      33.8    17  u_eq        u_eq      u_eq.g_lane[1].z_q[1][11] -> u_eq.g_lane[1].u_ramp_k3.partial_high[23]
   3      36.6    19  u_fft       u_fft     u_fft.butterfly_re_q[20] -> u_fft.g_rotate[1].u_cmul.k2_high[13]
   4      37.8    17  u_dft       u_dft     u_dft.u_twiddle_1.w_re[10] -> u_dft.u_twiddle_1.k1_high[21]

The worst hold endpoints at FF are scan-path links (Q to the next flop's
scan input, logic depth 0), with 13.8 ps (core_clk) and 14.6 ps (smp_clk).

Scan enable at speed (``scan_enable_ss.rpt``): the latest arrival of the
fall of ``scan_en`` at a scan enable against the bound that the clock
controller gives (three functional periods after its first synchronizer
stage takes the fall, less setup and hold, plus the measured clock offset):

.. code-block:: text

   clock     SE pins  period   SE arr controller  setup   hold  offset   bound  margin
   core_clk    17353   888.8   1306.0      851.4   73.5   11.9   -40.2  2540.8  2086.3
   smp_clk      4928  1356.3   1305.6      669.3   73.0   10.7   -22.0  3963.2  3326.9

Clock controllers on the final netlist
--------------------------------------

``tests/gate/occ_pulse_tb.sv`` in zero-delay simulation of run 019's
``final.v`` (``make gatesim`` within run 019; the same netlist as above):
pulse counts per capture, functional (fast) and ``scan_clk`` (scan) pulses
at each domain's clock pins, and the width of each fast pulse.

.. code-block:: text

   CAPTURE  no  shift  core shift  smp shift  ring shift  core capture        smp capture         ring capture
   CAPTURE             fast/scan   fast/scan  edges       fast/scan widths    fast/scan widths    edges
   CAPTURE   1     10  0/10        0/10       10          2/0 444 444         2/0 678 678         1
   CAPTURE   2     10  0/10        0/10       10          2/0 444 444         2/0 678 678         1
   CAPTURE   3      3  0/3         0/3        3           2/0 444 444         2/0 678 678         1
   ...             (captures 4 to 23 alike: 2 fast pulses of 444 and 678 ps, 0 scan)
   CAPTURE  24     11  0/11        0/11       11          2/0 444 444         2/0 678 678         1
   RING  mode        windows  scan_clk rises  ring_clk rises  edges at each pin  stray edges  pins (traced)
   RING  functional        2              26              53             53..53            0  1030 (1030)
   RING  shift            24             197             246           197..197            0  1030 (1030)
   RING  capture          24              24              96             24..24            0  1030 (1030)
   GATESIM PASS occ: both controllers, 24 captures of two pulses, no fast pulse in shift,
   ring domain on scan_clk in test mode and ring_clk in functional mode at 1030 clock pins

Each capture gives exactly two full-width pulses (444 ps high at the
simulated 888 ps period, 678 ps at 1,356 ps) in u_occ_core's and
u_occ_smp's domains and none of ``scan_clk``; each shift gives only
``scan_clk`` pulses; the ring domain's 1,030 clock pins see only
``scan_clk`` in shift and capture and only ``ring_clk`` in functional mode.
The bench also fails on a changed functional clock in functional mode (none
was seen).

Generated tables
----------------

``make pins chains`` with ``DOC_DEF`` and ``DOC_NETLIST`` set to run 019's
``final.def`` and ``final.v`` wrote ``doc/pins.rst`` and
``doc/scan_chains.rst`` identical to those committed from run 016's
database, so the pin map and the chain table of the integration notes hold
for the closing database.
