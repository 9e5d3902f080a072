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
# Controller cells
# ============================================================================
# Each controller's muxes, and in capture its pulse gate, stand between the
# clock port and the tree. They take the tree buffers' SLVT flavour and the
# pulse gate size x4, to keep the insertion delay within 350 ps.
foreach inst [$block getInsts] {
    if {![regexp {^u_occ_[a-z]+\.u_(pulse_gate|shift_mux|mode_mux)\.} [$inst getName]]} continue
    if {![regexp {^(ICG|AO22)x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> kind]} continue
    set faster [expr {$kind eq "ICG" ? "ICGx4_ASAP7_75t_SL" : "AO22x2_ASAP7_75t_SL"}]
    $inst swapMaster [[ord::get_db] findMaster $faster]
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
read_sdc_checked $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_clock_skew > $::env(FLOW_BUILD)/reports/cts_skew.rpt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_BUILD)/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_BUILD)/reports/cts_hold.rpt
write_timing_reports cts

save_stage cts

# ============================================================================
# Insertion delay and skew
# ============================================================================
# Sinks are the clock pins of flops and SRAMs; clock gates, muxes and
# buffers are not counted, nor the controllers' own flops, which run on the
# master clock ahead of the controller and feed only its pulse gate. Arrivals are late ones at ss from the clock
# port, so they include the controller: one mux in functional mode, the
# pulse gate and both muxes in capture. Each mode is set by case analysis
# at the end of the stage, after the database is saved.
set sink_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match u_occ_* [$inst getName]]} continue
    if {[$master isBlock]} {
        lappend sink_pins "[$inst getName]/clk" rise
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
        set edge [expr {[string match {SDFL*} $name] || [string match {DFFL*} $name] ? "fall" : "rise"}]
        lappend sink_pins "[$inst getName]/CLK" $edge
    }
}

proc report_insertion {report mode} {
    set sinks [dict create]
    foreach {name edge} $::sink_pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] [get_property $pin arrival_max_$edge]
        }
    }
    foreach clock {core_clk smp_clk ring_clk scan_clk} {
        if {![dict exists $sinks $clock]} continue
        set arrivals [lsort -real [dict get $sinks $clock]]
        set sum 0.0
        foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
        set low  [lindex $arrivals 0]
        set high [lindex $arrivals end]
        puts $report [format "%-8s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $mode $clock [llength $arrivals] \
            $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
    }
}

set report [open $::env(FLOW_BUILD)/reports/cts_clocks.rpt w]
puts $report [format "%-8s %-9s %7s %9s %9s %9s %9s" mode clock sinks "min ps" "mean ps" "max ps" "skew ps"]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_insertion $report func
set_case_analysis 1 [get_ports test_mode]
report_insertion $report capture

# Cell flavours
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts $report [format "SLVT cells %d of %d standard cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
