# ============================================================================
# route.tcl  Global and detailed routing on M2 to M7
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage cts
load_modes
set_propagated_clock [all_clocks]
set reports $::env(FLOW_BUILD)/reports

# ============================================================================
# Layers
# ============================================================================
# M8 and M9 carry only power. M1 holds the cell pins and rails, and the
# router reaches those pins from M2. Clock trunks keep to M5 and above,
# which the tree's wire model assumes.
set_routing_layers -signal M2-M7 -clock M5-M7

# On the trial tree the flat platform cut of 0.25 left 6 overflowing edges
# on M6 at the pin edge of the second FFT SRAM, where its read buses leave
# the channel, and 0.15 still left one. M6 is cut by one track a gcell
# edge instead of two, which clears them, and usage elsewhere stays under
# a quarter of the tracks.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6    0.05
set_global_routing_layer_adjustment M7    0.15

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global-route parasitics in every mode, then route the moved
# cells again. The hold margin covers the drop from these estimates to
# extracted wires, about 11 ps on the trial tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/route_global_hold.rpt
write_timing_reports route_global
report_wire_length -global_route -summary

# ============================================================================
# Antennas
# ============================================================================
# The ASAP7 technology LEF states no antenna rules and the library has no
# diode cell, so the check finds nothing and nothing can be repaired. The
# check stays, so that a kit with rules stops here.
set antenna_faults [check_antennas -report_file $reports/route_global_antenna.rpt]
puts "route: $antenna_faults antenna violations on the global routes"
if {$antenna_faults > 0} {
    error "route: antenna violations and no diode cell to repair them"
}

save_stage route_global

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1

set antenna_faults [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antenna_faults antenna violations on the detailed routes"

# The router's patches are dropped by extraction, so the database is
# written first
save_stage route

# ============================================================================
# Routed timing
# ============================================================================
report_wire_length -detailed_route -summary
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/route_hold.rpt
write_timing_reports route
