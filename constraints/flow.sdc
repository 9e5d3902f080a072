# ============================================================================
# flow.sdc  Layout constraints, test inputs left free (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The grade's constraints set the core_clk period (ps) and are read first.
# Every core_clk figure below is derived from it.
if {![info exists ::core_clk_period] || ![string is double -strict $::core_clk_period]} {
    error "flow.sdc: ::core_clk_period is not set; read the grade's constraints (constraints/grade_*.sdc) first"
}
set core_period $::core_clk_period

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period 1356.3 [get_ports smp_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]
create_clock -name scan_clk -period 10000  [get_ports scan_clk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 40  [get_clocks smp_clk]
set_clock_uncertainty -setup 300 [get_clocks {ring_clk scan_clk}]
set_clock_uncertainty -hold  10  [all_clocks]

# test_mode and scan_en are left free, so that every register sees both its
# functional clock and scan_clk and gets setup and hold repair in each.
# Behind the clock muxes scan_clk and the functional clocks never reach a
# register together.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk smp_clk ring_clk}]

# ============================================================================
# Environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [get_ports cnv_tx_*]
set_load 10 [get_ports {m_axis_* s_axis_tready ring_out_* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have one timing view for every corner, so they carry a
# wider derate than the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl

# AXI4-Stream, core_clk
set core_ref [at_mean_arrival core_clk]
set_input_delay  {*}$core_ref -max 445 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay  {*}$core_ref -min 0   [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_output_delay {*}$core_ref -max 445 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$core_ref -min 0   [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast s_axis_tready}]

# Converter, smp_clk
set smp_ref [at_mean_arrival smp_clk]
set_input_delay  {*}$smp_ref -max 540 [get_ports cnv_rx_*]
set_input_delay  {*}$smp_ref -min 0   [get_ports cnv_rx_*]
set_output_delay {*}$smp_ref -max 610 [get_ports cnv_tx_*]
set_output_delay {*}$smp_ref -min 0   [get_ports cnv_tx_*]

# Register ring, ring_clk
set ring_ref [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_ref -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring_ref -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_ref -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_ref -min 0    [get_ports ring_out_*]

# Test ports, scan_clk
set scan_ref [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_ref -max 5000 [get_ports scan_in*]
set_input_delay  {*}$scan_ref -min 0    [get_ports scan_in*]

# test_mode and scan_en select the clock muxes and change only while the
# clocks behind them are stopped, so they are timed from the start of the
# scan_clk period; the sign-off modes hold both by case analysis.
set_input_delay  {*}$scan_ref -max 0    [get_ports {scan_en test_mode}]
set_input_delay  {*}$scan_ref -min 0    [get_ports {scan_en test_mode}]
# Static test controls, as above: they change only while the clocks that
# they select or enable are stopped, so they have no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]
set_output_delay {*}$scan_ref -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_ref -min 0    [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================
# Reset inputs, half their domain's period
set_input_delay  {*}$core_ref -max [expr {$core_period / 2}] [get_ports core_rst_n]
set_input_delay  {*}$smp_ref  -max 678.15 [get_ports smp_rst_n]
set_input_delay  {*}$ring_ref -max 5000   [get_ports ring_rst_n]
set_input_delay  {*}$core_ref -min 0      [get_ports core_rst_n]
set_input_delay  {*}$smp_ref  -min 0      [get_ports smp_rst_n]
set_input_delay  {*}$ring_ref -min 0      [get_ports ring_rst_n]

# Asynchronous clears of the reset synchronizers
set reset_clears [get_pins */RESETN]

# Mean clock arrivals at the slow corner, 0 before the tree
set core_mean [mean_clock_arrival core_clk ss]
set smp_mean  [mean_clock_arrival smp_clk ss]

# Each reset is asserted asynchronously and released through its domain's
# two-flop synchronizer. Its input delay counts from the clock's mean
# arrival, as every port's does, so the clear is bounded by that arrival
# plus the domain's period.
set_max_delay [expr {$core_period + $core_mean}]  -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_clears
set_max_delay [expr {1356.3 + $smp_mean}]  -ignore_clock_latency -from [get_ports smp_rst_n]  -to $reset_clears
set_max_delay 10000  -ignore_clock_latency -from [get_ports ring_rst_n]
# In test mode the bypass carries each reset straight into the logic. The
# tester changes a reset only with a scan load and holds it through the
# capture pulses, so these paths are bounded by the scan_clk period.
set_max_delay 10000  -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
# Asynchronous reset inputs, as above
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n ring_rst_n}]

# ============================================================================
# Crossings
# ============================================================================
# core_clk, smp_clk and ring_clk are asynchronous. Every path between them
# runs through a Gray-pointer FIFO, a two-flop synchronizer (first stage
# sync_stage1) or a request and acknowledge pair, so each path between two
# of them is bounded by the faster clock's period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1356.3 -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks ring_clk]
set_max_delay 1356.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks smp_clk]
# Asynchronous clocks, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk ring_clk}]
set_false_path -hold -from [get_clocks smp_clk]  -to [get_clocks {core_clk ring_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk smp_clk}]
