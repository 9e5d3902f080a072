# ============================================================================
# shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The grade's constraints set the core_clk period (ps) and are read first.
# Every core_clk figure below is derived from it.
if {![info exists ::core_clk_period] || ![string is double -strict $::core_clk_period]} {
    error "shift.sdc: ::core_clk_period is not set; read the grade's constraints (constraints/grade_*.sdc) first"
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

# ============================================================================
# Mode
# ============================================================================
# Scan shift: every clock controller and the ring clock mux pass scan_clk,
# the reset synchronizers are bypassed and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# In shift the converter outputs carry the tester's load like every port
set_load 10 [get_ports {m_axis_* s_axis_tready cnv_tx_* ring_out_* scan_out*}]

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

# Every port, half of scan_clk
set scan_ref [at_mean_arrival scan_clk]
set data_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready cnv_rx_* ring_in_* scan_in* scan_en test_mode core_rst_n smp_rst_n ring_rst_n}]
set data_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast s_axis_tready cnv_tx_* ring_out_* scan_out*}]
set_input_delay  {*}$scan_ref -max 5000 $data_inputs
set_input_delay  {*}$scan_ref -min 0    $data_inputs
set_output_delay {*}$scan_ref -max 5000 $data_outputs
set_output_delay {*}$scan_ref -min 0    $data_outputs
