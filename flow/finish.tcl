# ============================================================================
# finish.tcl  Filler cells, final database, netlist and reports
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage route_eco
load_modes
set_propagated_clock [all_clocks]
set reports $::env(FLOW_BUILD)/reports

# ============================================================================
# Filler cells
# ============================================================================
# Plain fillers only, in each threshold flavour, so that every gap takes
# the implant of its neighbours. Decap cells carry M1 beyond the rails, and
# placed after routing they can break spacing to the wires already there.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
check_supplies

# ============================================================================
# Router's rule check
# ============================================================================
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $drc_markers markers of the router's rule check (reports/final_drc.rpt)"
if {$drc_markers > 0} {
    error "finish: the router's rule check leaves $drc_markers markers"
}

# ============================================================================
# Final views
# ============================================================================
# Written before extraction, which drops the router's patches. The netlist
# leaves out the fillers, which have no logical pins.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $fillers $build_dir/final.v

# ============================================================================
# Reports
# ============================================================================
report_design_area
report_wire_length -detailed_route -summary
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/final_hold.rpt
write_timing_reports final

