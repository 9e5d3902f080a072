# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================
# Run in OpenROAD on a DEF: FLOW_CHECK_DEF names it. Exits 1 on any miss.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FLOW_CHECK_DEF)
source $::env(FLOW_SCRIPTS)/scan_domains.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {$value / $::dbu} }

# Every figure judged below must be a finite number. One that is INF, NaN
# or empty stops the check at once, under the name of its judgement.
proc figure {name what value} {
    if {[string is double -strict $value] && ![catch {expr {abs(double($value))}} size] && $size < 1e20} {
        return [expr {double($value)}]
    }
    if {$value eq ""} { set value empty }
    puts [format "%-4s %-22s %s" FAIL $name "$what is $value, not a finite number"]
    puts "check_floorplan: [incr ::failures] failed"
    exit 1
}

# PART over WHOLE; a whole of zero gives INF or NaN, which figure stops
proc ratio {part whole} {
    if {$whole != 0} { return [expr {double($part) / $whole}] }
    if {$part == 0} { return NaN }
    return INF
}

# ============================================================================
# Outline and notch
# ============================================================================
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die_points [list [um [$point getX]] [um [$point getY]]]
}
set die_points [lsort -unique $die_points]

# The notch is the corner of the die box that the polygon leaves out
set xs [lsort -real -unique [lmap point $die_points { lindex $point 0 }]]
set ys [lsort -real -unique [lmap point $die_points { lindex $point 1 }]]
judge outline [expr {[llength $die_points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}] \
    "die polygon of [llength $die_points] corners"
set aspect [figure aspect "die width over height" [ratio $die_width $die_height]]
judge aspect [expr {abs($aspect - 1.6) < 0.01}] \
    [format "%.2f x %.2f um, %.3f to 1" $die_width $die_height $aspect]
set notch_x [figure notch_size "notch corner x" [lindex $xs 1]]
set notch_y [figure notch_size "notch corner y" [lindex $ys 1]]
set notch_width  [figure notch_size "notch share of the width" [ratio [expr {$die_width - $notch_x}] $die_width]]
set notch_height [figure notch_size "notch share of the height" [ratio [expr {$die_height - $notch_y}] $die_height]]
judge notch_size [expr {abs($notch_width - 0.30) < 0.005 && abs($notch_height - 0.40) < 0.005}] \
    [format "%.1f%% of the width, %.1f%% of the height" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

# ============================================================================
# Cells in the notch
# ============================================================================
set in_notch {}
set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y} {
        lappend in_notch [$inst getName]
    }
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set kind [[$inst getMaster] getType]
    if {[$inst isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$kind in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$kind eq "CORE_SPACER"} {
        # Fillers and decaps of a finished layout
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
judge notch_cells [expr {[llength $in_notch] == 0}] "[llength $in_notch] cells in the notch [lrange $in_notch 0 4]"

set notch_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[um [$shape xMax]] > $notch_x + 0.001 && [um [$shape yMax]] > $notch_y + 0.001} { incr notch_wires }
        }
    }
}
judge notch_wires [expr {$notch_wires == 0}] "$notch_wires supply shapes enter the notch"

# ============================================================================
# Utilization over the notched core
# ============================================================================
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set margin [expr {$core_left}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)
                     - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set logic_share [figure utilization "cell and macro share of the core" [ratio [expr {$cell_area + $macro_area}] $core_area]]
set total_share [figure utilization "share of the core with taps" [ratio [expr {$cell_area + $tap_area + $macro_area}] $core_area]]
# The grade's starting target, with 2 points below it and 4 above for the
# buffers and resized cells of repair, the tree and the ECO stage
if {![info exists ::env(FLOW_UTILIZATION_TARGET)]} {
    puts [format "%-4s %-22s %s" FAIL utilization "FLOW_UTILIZATION_TARGET is not set"]
    exit 1
}
set target [figure utilization "the grade's starting utilization" $::env(FLOW_UTILIZATION_TARGET)]
judge utilization [expr {100 * $logic_share >= $target - 2 && 100 * $logic_share <= $target + 4}] \
    [format "cells and macros %.1f%% of %.0f um2 (target %.1f%%, %.1f%% to %.1f%%), with taps %.1f%%" \
        [expr {100 * $logic_share}] $core_area $target [expr {$target - 2}] [expr {$target + 4}] \
        [expr {100 * $total_share}]]

# ============================================================================
# Pins by edge
# ============================================================================
# Each pattern names its edge: west, south, notch_south (the notch's south
# inner edge) or notch_west (its west inner edge).
set pin_edges {
    s_axis_*   west
    m_axis_*   west
    cnv_rx_*   notch_south
    smp_clk    notch_south
    cnv_tx_*   notch_west
    ring_*     south
    scan_*     south
    test_mode  south
    core_*     south
    smp_rst_n  south
}
proc pin_edge {x y} {
    global die_width notch_x notch_y
    set tolerance 0.1
    if {$x < $tolerance} { return west }
    if {$y < $tolerance} { return south }
    if {abs($y - $notch_y) < $tolerance && $x > $notch_x} { return notch_south }
    if {abs($x - $notch_x) < $tolerance && $y > $notch_y} { return notch_west }
    return other
}
set misplaced {}
set pin_centres [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $pin_edges {
        if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name (no pin shape)"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [pin_edge [um [$box xMin]] [um [$box yMin]]]
    if {$edge eq "other"} { set edge [pin_edge [um [$box xMax]] [um [$box yMax]]] }
    dict set pin_centres $name [list $x $y]
    if {$wanted eq "" || $edge ne $wanted} {
        lappend misplaced "$name ($edge, wanted [expr {$wanted eq "" ? "a rule" : $wanted}])"
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

foreach port {smp_clk core_clk} {
    if {![dict exists $pin_centres $port]} { dict set pin_centres $port {"" ""} }
}
set x [figure smp_clk_place "smp_clk pin x" [lindex [dict get $pin_centres smp_clk] 0]]
judge smp_clk_place [expr {abs($x - ($notch_x + $die_width) / 2) < 0.1 * ($die_width - $notch_x)}] \
    [format "x %.1f um, notch edge %.1f to %.1f um" $x $notch_x $die_width]
set x [figure core_clk_place "core_clk pin x" [lindex [dict get $pin_centres core_clk] 0]]
judge core_clk_place [expr {abs($x - $notch_x / 2) < 0.15 * $notch_x}] \
    [format "x %.1f um, core domain 0 to %.1f um" $x $notch_x]

# ============================================================================
# SRAMs
# ============================================================================
# Pins face east in R180 and west in MX, with the clock pin at the south
# end in both. The row hugs the north edge west of the notch, and the
# unique-word SRAM the south edge.
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macros $inst }
}
judge sram_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
set least_channel 15.0
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set left   [um [$box xMin]]
    set right  [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top    [um [$box yMax]]
    set detail "$master $orient at [format {%.2f %.2f} $left $bottom]"

    set passed [expr {$orient in {R180 MX}}]
    set facing [expr {$orient eq "R180" ? "east" : "west"}]
    if {$passed} {
        # Free width in front of the pins, up to another SRAM or the core edge
        set front [expr {$facing eq "east" ? ($top > $notch_y ? $notch_x - $margin : $core_right) - $right : $left - $core_left}]
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[um [$other_box yMax]] <= $bottom || [um [$other_box yMin]] >= $top} continue
            if {$facing eq "east" && [um [$other_box xMin]] >= $right} {
                set front [expr {min($front, [um [$other_box xMin]] - $right)}]
            }
            if {$facing eq "west" && [um [$other_box xMax]] <= $left} {
                set front [expr {min($front, $left - [um [$other_box xMax]])}]
            }
        }
        set passed [expr {$front >= $least_channel}]
        append detail [format ", pins %s into %.1f um" $facing $front]
    }
    judge "sram_orientation" $passed "$name: $detail"

    if {$master eq "fakeram7_256x32"} {
        judge sram_place [expr {abs($bottom - $core_bottom) < 0.01}] "$name flush south at [format %.2f $bottom]"
    } else {
        # Flush means within one M4 track pitch below the edge, the step
        # that puts the pins on their tracks; the lower macro of a stacked
        # pair stands two more tracks below the upper one
        set flush 0
        foreach {edge slack} [list $core_top 0.048 [expr {$core_top - 42.0}] [expr {0.048 + 0.096}]] {
            if {$top <= $edge + 0.001 && $top > $edge - $slack - 0.001} { set flush 1 }
        }
        judge sram_place [expr {$flush && $right <= $notch_x}] \
            "$name top at [format %.2f $top], east edge [format %.2f $right] of notch [format %.2f $notch_x]"
    }
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, across the buffers and inverters that repair put between.
proc chain_step {net chain} {
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_front [$output getNet] }
                    }
                }
            }
        }
        set front $next_front
    }
    return {}
}

set chain_count [scan_chain_count $::env(FLOW_PACKAGE)]
set chained [dict create]
set chain_faults {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
        set step [expr {$net eq "NULL" ? {} : [chain_step $net $chain]}]
        if {[lindex $step 0] eq "port"} break
        set next [lindex $step 1]
        if {$next eq "" || [dict exists $chained [$next getName]]} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        dict set chained [$next getName] $chain
        lappend domains [scan_domain $next]
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set longest [expr {max($longest, $length)}]
    if {$length > 600} { lappend chain_faults "chain $chain holds $length flops" }
    if {[llength [lsort -unique $domains]] > 1} { lappend chain_faults "chain $chain spans [lsort -unique $domains]" }
    if {"none" in $domains} { lappend chain_faults "chain $chain holds a flop of no single domain" }
    if {[string match *sync_stage1* $last]} { lappend chain_faults "chain $chain ends on $last" }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained > 0} { lappend chain_faults "$unchained scan flops on no chain" }
judge scan_chains [expr {[llength $chain_faults] == 0}] \
    "$chain_count chains, [dict size $chained] flops, longest $longest; [lrange $chain_faults 0 3]"

# Synchronizer first stages and the controllers' flops stay plain and off
# every chain; each kind must be found, or the rule is not measured.
set exempt_found [dict create]
set exempt_faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} continue
    foreach pattern $scan_exempt {
        if {![string match $pattern [$inst getName]]} continue
        dict incr exempt_found $pattern
        if {[is_scan_flop $inst] || [dict exists $chained [$inst getName]]} {
            lappend exempt_faults "[$inst getName] ($master) is scanned"
        }
    }
}
foreach pattern $scan_exempt {
    if {![dict exists $exempt_found $pattern]} { lappend exempt_faults "no flop matches $pattern" }
}
judge scan_exempt [expr {[llength $exempt_faults] == 0}] \
    "[join [lmap {pattern count} $exempt_found { format "%d %s" $count $pattern }] {, }] flops; [lrange $exempt_faults 0 3]"

# ============================================================================
# Routing layers
# ============================================================================
# Signals stay on M1 to M7: the flow's layer settings, the pins, and any
# signal wiring already in the DEF.
set settings_top ""
foreach script [glob $::env(FLOW_SCRIPTS)/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_routing_layers.*-signal\s+(M[0-9])-(M[0-9])} $line -> low high]} {
            lappend settings_top [list [file tail $script] $low $high]
        }
    }
    close $channel
}
set layer_faults {}
if {![llength $settings_top]} { lappend layer_faults "no set_routing_layers -signal in the flow" }
foreach entry $settings_top {
    lassign $entry script low high
    if {[string range $high 1 end] > 7} { lappend layer_faults "$script routes signals up to $high" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} { lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
set channel [open $::env(FLOW_CHECK_DEF)]
set in_nets 0
set signal_wires 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {!$in_nets} continue
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(M[0-9]+)} $line] {
        incr signal_wires
        if {[string range $layer 1 end] > 7} { lappend layer_faults "signal wire on $layer" }
    }
}
close $channel
judge routing_layers [expr {[llength $layer_faults] == 0}] \
    "[llength $settings_top] settings, $signal_wires signal wire segments; [lrange $layer_faults 0 3]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
