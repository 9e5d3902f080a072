.. ============================================================================
.. 002-placement-baseline.rst  Placement of the flow as first stitched
.. ============================================================================

Run 002: placement baseline
===========================

The flow as first written was placed on the RTL of 06:33 (40 scan chains,
the clock mux built from library cells): synthesis, floorplan, power grid,
timing-driven global placement, scan stitching, port buffers and electrical
repair, with no timing repair. The stage took 55 s at 6 threads.

Register-to-register paths were close: core_clk missed by 30.0 ps, on the
payload buffer's skid register into its symbol count, and smp_clk met with
16.9 ps. The worst slack of the block, -250.8 ps, and almost all of the
-259.3 ns of total negative slack sat on paths from the reset ports.

::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_cnv.cnv_tx_data[15]$_DFF_P_
    Path Group: path delay
     444.40  453.52 ^ input external delay
    ...
    1075.17   data arrival time
     888.80  888.80   max_delay

These paths run through the test bypass of the reset synchronizers: with
test_mode free in the flow's constraints, core_rst_n reaches the
synchronous reset logic of every core register and, through the FIFOs'
shared resets, the sample domain's registers too, 15 to 18 cells deep. The
constraints bounded every path from a reset port by its domain's period, so
after the 444.4 ps input delay the bypass had 444 ps for a path that a
functional reset gives a full period from the synchronizer's output.

In test mode the tester drives each reset, changes it only with a scan load
and holds it through the two capture pulses, so the bypass paths are not
at-speed paths. Run 003 bounds them by the scan_clk period and keeps the
domain period for the synchronizers' asynchronous clears, in the flow's
constraints and in those of capture mode. s_axis_tready and m_axis_tvalid
leave plain registers in this RTL, and no reset path reaches them.

Congestion was not judged in this run. Cell count was not kept.
