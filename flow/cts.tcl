# ============================================================================
# cts.tcl  Trial clock tree, insertion delay and skew
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage place
allow_clock_buffers

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins leave the net for
# the build and join the leaf net of the nearest register of the same
# clock afterwards, so that both sides of every SRAM path see one tree.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set nearest ""
    set nearest_distance 1e30
    set macro_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
    set macro_y [[$inst getBBox] yMin]
    foreach sink [$net getITerms] {
        set flop [$sink getInst]
        if {[$flop isBlock] || ![$sink isInputSignal]} continue
        if {![string match {*DF*} [[$flop getMaster] getName]] && ![string match {SDF*} [[$flop getMaster] getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register shares the clock of [$inst getName]"
    }
    $pin disconnect
    lappend sram_clocks $pin $nearest
}

# ============================================================================
# Tree
# ============================================================================
# SLVT buffers keep the insertion delay inside 350 ps with the controllers;
# the wire model is M5's (set_wire_models).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -max_skew 60

foreach {pin flop} $sram_clocks {
    $pin connect [[$flop findITerm CLK] getNet]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set report [open $::env(FLOW_BUILD)/reports/cts_clocks.rpt w]
foreach clock {core_clk smp_clk ring_clk scan_clk} {
    foreach corner {ss ff} {
        puts $report [format "%-9s %s mean insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $report
report_clock_skew > $::env(FLOW_BUILD)/reports/cts_skew.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_BUILD)/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_BUILD)/reports/cts_hold.rpt

save_stage cts
