# ============================================================================
# place.tcl  Global placement, scan stitching and electrical repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage pdn

# ============================================================================
# Global placement
# ============================================================================
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
report_wns > $::env(FLOW_BUILD)/reports/place_global_wns.rpt

# ============================================================================
# Scan chains
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Each tie cell that synthesis used gets one copy near every load
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> level]} { dict set tie_masters $master [expr {$level eq "HI" ? "H" : "L"}] }
}
dict for {master pin} $tie_masters {
    repair_tie_fanout -separation 1 $master/$pin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/place_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_BUILD)/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_BUILD)/reports/place_hold.rpt
check_setup -verbose > $::env(FLOW_BUILD)/reports/place_check_setup.rpt

save_stage place
