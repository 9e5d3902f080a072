.. ============================================================================
.. 005-flow-checks.rst  Flow checks seen to fail on bad inputs
.. ============================================================================

Run 005: flow checks on bad inputs
==================================

The placement target now fails on an unconstrained endpoint, on a
constraint that names an object that does not exist, on an illegal macro
and on an unconnected supply. The constraint checks run on the flow's own
constraints in every stage, and on the constraints of the functional,
shift and capture modes on the placed design. The macro check runs before
global placement and again after repair, the supply and endpoint checks
after repair. On the good design of run 003c each check passed:

::

    checks: 8 macros fixed, on grid, inside the core and apart
    checks: 233378 supply pins on their nets, VDD and VSS grids connected
    checks: place has no unconstrained endpoint
    checks: every object that /work/main/constraints/capture.sdc names exists
    checks: place_capture has no unconstrained endpoint

Each check was then given one bad input and ended with exit code 1. The
constraint checks ran in the mode check script of the make target, with a
changed copy of the constraints in place of a mode's, and the macro check in
the placement stage itself, on a changed power-grid database. The supply
checks ran in a short script that changes a copy of the placed database
and calls the same check procedure, because the placement stage connects
every supply pin again before it checks.

.. list-table:: Checks on bad inputs
   :header-rows: 1

   * - check
     - bad input
     - result
   * - unconstrained endpoint
     - functional constraints without the two ring_out output delays
     - "There are 17 unconstrained endpoints", ring_out_data[0] and on
   * - constraint that matches nothing
     - flow constraints with get_ports {cnv_tx_* cnv_tx_ready}, whose first
       pattern matches and second does not
     - "names objects that do not exist: get_ports cnv_tx_ready"
   * - illegal macro
     - power-grid database with one FFT SRAM moved 40 um west, across its
       channel into the next SRAM
     - "illegal macros: u_fft.g_memory\\[0\\].u_sram.u_macro overlaps
       u_fft.g_memory\\[1\\].u_sram.u_macro"
   * - unconnected supply
     - placed database with the VDD pin of the s_axis_tready register
       disconnected
     - "1 supply pins off their nets"
   * - unconnected grid shape
     - placed database with a loose M3 shape on VDD at (50, 50) um
     - "Check connectivity failed on VDD"

A smaller move of the same SRAM, 8 um into its channel, overlapped no macro
and passed the macro check, and the legality check of the placement then
stopped the stage on the tap cells under it.

The first good run also showed that the endpoint check read the library
warnings of a first timing update as endpoints. The check now brings
timing up to date before it writes its report.
