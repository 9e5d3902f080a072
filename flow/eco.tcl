# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage route
load_modes
set_propagated_clock [all_clocks]
set reports $::env(FLOW_BUILD)/reports
set block   [ord::get_db_block]
file mkdir $reports

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Cells present before the round, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================
# The margins cover the difference between these extracted wires and the
# sign-off extraction. Setup keeps the margin of the tree stage.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8

# Every input port drives one buffer alone. Repair at placement can move a
# port's loads onto a new buffer and leave some on the port's own net
# (smp_rst_n kept two reset synchronizer flops), so such a net gets a
# buffer of its own ahead of all of its loads.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set port [$bterm getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
    puts "eco: $port drove [llength $loads] loads beside its buffer; one buffer inserted"
}

# Only new and resized cells may move in legalisation
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a changed cell are routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt -verbose 1

save_stage route_eco

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold.rpt
write_timing_reports eco
