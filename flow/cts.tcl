# ============================================================================
# cts.tcl  Clock trees and repair after the tree in every mode
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage place
allow_clock_buffers

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Estimates price the trunks by the layers that routing gives them
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins leave the net for
# the build and are hung on the register tree afterwards, beside the
# nearest register of the same clock.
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
# Trees
# ============================================================================
# The merged constraints reach every register with its functional clock and
# scan_clk, so one build gives core_clk, smp_clk, ring_clk and scan_clk
# their trees through the controllers and the ring clock mux.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -max_skew 60

# Each SRAM gets a buffer of its own on the net that feeds the leaf buffer
# of its nearest register, so that it is clocked at the level of the
# registers around it; on the leaf net itself it came up to 35 ps late.
# The SRAM clock pin takes 25 fF, which the x12 buffer drives in about the
# time of a leaf buffer.
set sram_buffer BUFx12f_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
foreach {pin flop} $sram_clocks {
    set leaf   [[$flop findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || $parent eq "NULL"} {
        error "cts: [$flop getName] is not driven by a tree buffer"
    }
    $pin connect $parent
    set macro [[$pin getInst] getName]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $macro/clk] \
        -buffer_name clkbuf_sram -net_name clknet_sram -location [list $x $y]
}

# ============================================================================
# Clocks without a tree
# ============================================================================
# The tree builder may leave a clock of ten registers or fewer on the
# port's own net, which is no tree. Such a net gets one clock buffer.
foreach port {core_clk smp_clk ring_clk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach load [$net getITerms] {
        if {![string match {*BUF*} [[[$load getInst] getMaster] getName]]} { incr bare }
    }
    if {$bare > 0} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] \
            -buffer_name clkbuf_root_$port -net_name clknet_root_$port
        puts "cts: $port drove $bare loads without a buffer; one inserted"
    }
}

# ============================================================================
# Trunks
# ============================================================================
# The trunk, every clock net that reaches no register or SRAM and spans
# more than the limit below, is held to M6 and M7 (M7 runs only upright,
# so its crossings take M6). Shorter nets stay on the clock layers, where
# the via stack costs less than the wire.
set trunk_span 20.0

# Clock nets from the ports through buffers, inverters, clock gates and
# muxes, each with the count of register and SRAM pins that it reaches
proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port {core_clk smp_clk ring_clk scan_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        set sinks 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            set input  [[$load getMTerm] getName]
            if {[$inst isBlock] || [string match {*DF*} $master]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|AO22|ICG)} $master] && $input in {A A1 B1 CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        dict set found [$net getName] [list $net $sinks]
    }
    return $found
}

set trunks 0
dict for {name entry} [clock_nets] {
    lassign $entry net sinks
    if {$sinks > 0} continue
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] < $trunk_span * $dbu} continue
    set_net_routing -layers M6-M7 [get_nets $name]
    incr trunks
}
puts "cts: $trunks trunk nets held to M6 and M7"

# ============================================================================
# Modes after the tree
# ============================================================================
# Port budgets and the reset bounds follow the tree (at_mean_arrival) once
# the constraints are read again with the tree built.
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# Setup at ss and hold at ff, in every mode at once. The setup margin is
# kept for the routes to come; the hold margin stands on the 10 ps of hold
# uncertainty, against the slew of routed wires.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
global_connect

# ============================================================================
# Checks
# ============================================================================
check_placement -verbose
check_supplies
dict for {mode scenes} $mode_scenes {
    set_mode $mode
    check_constrained cts_$mode
}
set_mode func

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_design_area
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
write_timing_reports cts

# Setup at ss and hold at ff by mode, and electrical violations
proc scene_slack {scene delay} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return "none" }
    format %.1f [get_property $path slack]
}

proc count_violations {scene kind} {
    with_output_to_variable text [list report_check_types -scenes $scene -violators $kind]
    regexp -all -line {VIOLATED} $text
}

set report [open $reports/cts_modes.rpt w]
puts $report [format "%-8s %9s %9s %9s %9s %6s %6s %6s" mode "setup ss" "tns ss" "hold ff" "hold ss" slew cap fanout]
dict for {mode scenes} $mode_scenes {
    lassign $scenes slow fast
    set slews 0
    set caps  0
    set fanouts 0
    foreach scene $scenes {
        incr slews   [count_violations $scene -max_slew]
        incr caps    [count_violations $scene -max_capacitance]
        incr fanouts [count_violations $scene -max_fanout]
    }
    puts $report [format "%-8s %9s %9.1f %9s %9s %6d %6d %6d" $mode [scene_slack $slow max] \
        [total_negative_slack -max -scene $slow] [scene_slack $fast min] [scene_slack $slow min] $slews $caps $fanouts]
}
close $report

save_stage cts

# ============================================================================
# Insertion delay and skew
# ============================================================================
# Sinks are the clock pins of flops and SRAMs; clock gates, muxes and
# buffers are not counted, nor the controllers' own flops, which run on the
# master clock ahead of the controller and feed only its pulse gate.
# Arrivals are late ones at ss from the clock port, in each mode's own
# scene, so they include the controller: one mux in functional mode, the
# pulse gate and both muxes in capture, the shift mux and the mode mux in
# shift. Every register is clocked on the rising edge.
set sink_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match u_occ_* [$inst getName]]} continue
    if {[$master isBlock]} {
        lappend sink_pins [get_pins [$inst getName]/clk]
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
        if {[string match {*DFFL*} $name] || [string match {SDFL*} $name]} {
            error "cts: [$inst getName] ($name) is not clocked on the rising edge"
        }
        lappend sink_pins [get_pins [$inst getName]/CLK]
    }
}

proc report_insertion {report mode scene} {
    set sinks [dict create]
    foreach pin $::sink_pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
            dict lappend sinks $clock $late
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

set report [open $reports/cts_clocks.rpt w]
puts $report [format "%-8s %-9s %7s %9s %9s %9s %9s" mode clock sinks "min ps" "mean ps" "max ps" "skew ps"]
dict for {mode scenes} $mode_scenes {
    report_insertion $report $mode [lindex $scenes 0]
}

# Cell flavours and size
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $report [format "SLVT cells %d of %d standard cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
close $report

# ============================================================================
# Scan enable tree
# ============================================================================
# scan_en is constant in every sign-off mode, so no mode times its slew.
# Its tree is measured in shift mode with the case analysis lifted.
set_mode shift
unset_case_analysis [get_ports scan_en]
set report [open $reports/cts_scan_en.rpt w]
puts $report [format "%-5s %7s %7s %10s %10s" level nets loads "fanout max" "slew ps"]
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set next {}
    set loads 0
    set fanout 0
    set slew 0.0
    foreach net $nets {
        set count 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            incr count
            set inst [$load getInst]
            set name [$inst getName]/[[$load getMTerm] getName]
            set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        incr loads $count
        set fanout [expr {max($fanout, $count)}]
    }
    puts $report [format "%-5d %7d %7d %10d %10.1f" $level [llength $nets] $loads $fanout $slew]
    set nets $next
    incr level
}
with_output_to_variable text {report_check_types -scenes shift_ss -violators -max_slew -max_capacitance -max_fanout}
puts $report "limit violations in shift at ss with scan_en switching: [regexp -all -line {VIOLATED} $text]"
close $report
