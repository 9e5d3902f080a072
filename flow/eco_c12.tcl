# ============================================================================
# eco_c12.tcl  Functional ECO for C12 on the routed 1.0.1 block
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
read_sdc_checked $::env(FLOW_SDC)
set_wire_models
load_modes
set_propagated_clock [all_clocks]
set reports $::env(FLOW_BUILD)/reports
set block   [ord::get_db_block]
file mkdir $reports

# ============================================================================
# Base
# ============================================================================
# Every base cell is fixed, and its place and size recorded, so that the
# end of the script can show that none of them moved or changed.
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $base_cells] cells in the base"

# The router follows every change from here on
global_route -start_incremental

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    # The database escapes the brackets of bus bits
    set name [string map {\\ ""} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut > 0} { set name [string range $name 0 [expr {$cut - 1}]] }
    dict lappend registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco: no single register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# ============================================================================
# New cells
# ============================================================================
set new_cells {}
set new_nets  {}

# A net is named after the cell that drives it, with _net added, because
# a netlist cannot give a cell and a net one name
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    lappend ::new_nets $net
    return $net
}

# new_cell MASTER NAME {PIN NET ...}: a cell with its pins connected, placed later
proc new_cell {master name connections} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cell $name of $master not made" }
    foreach {pin net} $connections {
        [$cell findITerm $pin] connect $net
    }
    lappend ::new_cells $cell
    return $cell
}

# A register's data input through a new cell: the old data net becomes
# one of the cell's inputs, and the cell drives the register
proc replace_data {register master name connections} {
    set data [pin_net $register D]
    set output [new_net $name]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $output
    return [new_cell $master $name [string map [list OLD_DATA $data] [concat $connections Y $output]]]
}

# The fix changes the next state only in a cycle where receive_begin is
# high. In that cycle the old logic clears rx_count and ignores
# fft_rx_ask, so each changed register takes, from the old logic or the
# new cells below, the next state that the fixed RTL gives there. The old
# logic and its timing stay as they are.

# ----------------------------------------------------------------------------
# receive_begin = in_receive && !was_receive
# ----------------------------------------------------------------------------
# was_receive takes in_receive, with the core reset, as its next state, so
# its data input gives in_receive gated by the reset. Under reset the new
# terms are 0 and the old logic's reset values pass.
set was_receive [register u_slot.was_receive]
set receive_begin [new_net eco_c12_receive_begin]
new_cell AND2x4_ASAP7_75t_R eco_c12_receive_begin \
    [list A [pin_net $was_receive D] B [pin_net $was_receive QN] Y $receive_begin]
set receive_begin_n [new_net eco_c12_receive_begin_n]
new_cell INVx1_ASAP7_75t_R eco_c12_receive_begin_n [list A $receive_begin Y $receive_begin_n]

# ----------------------------------------------------------------------------
# question = receive_begin && fft_rx_ask
# ----------------------------------------------------------------------------
set ask [register u_fft.rx_ask]
set ask_high [new_net eco_c12_rx_ask]
new_cell INVx1_ASAP7_75t_R eco_c12_rx_ask [list A [pin_net $ask QN] Y $ask_high]
set question [new_net eco_c12_first_question]
new_cell AND2x2_ASAP7_75t_R eco_c12_first_question \
    [list A $receive_begin B $ask_high Y $question]

# ----------------------------------------------------------------------------
# The answer: the slot's first symbol, a pilot
# ----------------------------------------------------------------------------
# rx_count <= 1 (bit 0; the old logic clears the count),
# fft_rx_pilot <= 1, fft_rx_go <= 1
replace_data [register u_slot.rx_count\[0\]] OR2x2_ASAP7_75t_R eco_c12_rx_count_first \
    [list A OLD_DATA B $question]
replace_data [register u_slot.fft_rx_pilot] OR2x2_ASAP7_75t_R eco_c12_rx_pilot_first \
    [list A OLD_DATA B $question]
replace_data [register u_slot.fft_rx_go] OR2x2_ASAP7_75t_R eco_c12_rx_go_first \
    [list A OLD_DATA B $question]

# eq_pilot_pending <= 1 unless eq_done clears it in the same cycle:
# old | (question && !eq_pilot_pending), since the old logic gives
# !eq_done there when the flag is set
set pending [register u_slot.eq_pilot_pending]
replace_data $pending AO21x1_ASAP7_75t_R eco_c12_pilot_pending_first \
    [list A1 $question A2 [pin_net $pending QN] B OLD_DATA]

# ----------------------------------------------------------------------------
# rx_drop_seen <= fft_rx_lost + rx_yield_drop when receive_begin
# ----------------------------------------------------------------------------
# A pilot is never dropped, so the question of that cycle adds no drop,
# where the old logic counted one from the previous slot's count.
# rx_yield_drop = rx_equalized && tx_armed && deadline_reached
#                 && gap_settled[2] && (cfg_tx_symbols != 0)
# The registers give their outputs inverted (QN).
proc inverted {name} { pin_net [register $name] QN }

set low_zero [new_net eco_c12_tx_symbols_low_zero]
new_cell AND4x1_ASAP7_75t_R eco_c12_tx_symbols_low_zero [list \
    A [inverted u_slot.cfg_tx_symbols\[0\]] B [inverted u_slot.cfg_tx_symbols\[1\]] \
    C [inverted u_slot.cfg_tx_symbols\[2\]] D [inverted u_slot.cfg_tx_symbols\[3\]] Y $low_zero]
set high_zero [new_net eco_c12_tx_symbols_high_zero]
new_cell AND4x1_ASAP7_75t_R eco_c12_tx_symbols_high_zero [list \
    A [inverted u_slot.cfg_tx_symbols\[4\]] B [inverted u_slot.cfg_tx_symbols\[5\]] \
    C [inverted u_slot.cfg_tx_symbols\[6\]] D [inverted u_slot.cfg_tx_symbols\[7\]] Y $high_zero]
set tx_zero [new_net eco_c12_tx_symbols_zero]
new_cell AND2x2_ASAP7_75t_R eco_c12_tx_symbols_zero [list A $low_zero B $high_zero Y $tx_zero]

set yield_drop_n [new_net eco_c12_yield_drop_n]
new_cell OR5x1_ASAP7_75t_R eco_c12_yield_drop_n [list \
    A [inverted u_slot.rx_equalized] B [inverted u_slot.tx_armed] \
    C [inverted u_slot.deadline_reached] D [inverted u_slot.gap_settled\[2\]] E $tx_zero Y $yield_drop_n]

# Sum of two bits: high = lost && yield_drop, low = lost ^ yield_drop
set lost_n [inverted u_fft.u_collect.lost]
set sum_high [new_net eco_c12_drop_sum_high]
new_cell NOR2x1_ASAP7_75t_R eco_c12_drop_sum_high [list A $lost_n B $yield_drop_n Y $sum_high]
set sum_none [new_net eco_c12_drop_sum_none]
new_cell AND2x2_ASAP7_75t_R eco_c12_drop_sum_none [list A $lost_n B $yield_drop_n Y $sum_none]
set sum_low [new_net eco_c12_drop_sum_low]
new_cell NOR2x1_ASAP7_75t_R eco_c12_drop_sum_low [list A $sum_high B $sum_none Y $sum_low]

# receive_begin ? sum : old
replace_data [register u_slot.rx_drop_seen\[0\]] AO22x1_ASAP7_75t_R eco_c12_drop_seen_0 \
    [list A1 $receive_begin A2 $sum_low B1 $receive_begin_n B2 OLD_DATA]
replace_data [register u_slot.rx_drop_seen\[1\]] AO22x1_ASAP7_75t_R eco_c12_drop_seen_1 \
    [list A1 $receive_begin A2 $sum_high B1 $receive_begin_n B2 OLD_DATA]

puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each cell goes on the nearest free sites to the cells that it connects,
# where only fillers stand. Those fillers are removed, and the rest of
# their gap is filled again.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

proc is_filler {inst} {
    return [expr {[lsearch -exact $::fillers [[$inst getMaster] getName]] >= 0}]
}

# A cell's anchor is the mean place of the placed cells that it connects,
# or, where it connects only new cells, the mean of their anchors
proc anchor {cell anchors} {
    set points {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {[$inst getPlacementStatus] ne "NONE"} {
                lappend points [$inst getLocation]
            } elseif {[dict exists $anchors [$inst getName]]} {
                lappend points [dict get $anchors [$inst getName]]
            }
        }
    }
    if {![llength $points]} { return {} }
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    return [list $x $y]
}

# Occupied intervals of each row near the cells, fillers left out
set window 20000
set anchors [dict create]
foreach pass {placed new} {
    foreach cell $new_cells {
        if {[dict exists $anchors [$cell getName]]} continue
        set known [dict create]
        if {$pass eq "new"} { set known $anchors }
        set point [anchor $cell $known]
        if {[llength $point]} { dict set anchors [$cell getName] $point }
    }
}
foreach cell $new_cells {
    if {![dict exists $anchors [$cell getName]]} { error "eco: [$cell getName] has no anchor" }
}
set xs [lmap {name point} $anchors { lindex $point 0 }]
set ys [lmap {name point} $anchors { lindex $point 1 }]
set area_low_x  [expr {[tcl::mathfunc::min {*}$xs] - $window}]
set area_high_x [expr {[tcl::mathfunc::max {*}$xs] + $window}]
set area_low_y  [expr {[tcl::mathfunc::min {*}$ys] - $window}]
set area_high_y [expr {[tcl::mathfunc::max {*}$ys] + $window}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_low_y || [$box yMin] > $area_high_y} continue
    lappend rows $row
}
set occupied [dict create]
set row_fillers [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $area_low_x || [$box xMin] > $area_high_x} continue
    if {[$box yMax] < $area_low_y || [$box yMin] > $area_high_y} continue
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        if {[is_filler $inst]} {
            dict lappend row_fillers [$row getName] $inst
        } else {
            dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}

proc free_at {row_name low high} {
    if {![dict exists $::occupied $row_name]} { return 1 }
    foreach interval [dict get $::occupied $row_name] {
        lassign $interval start end
        if {$low < $end && $high > $start} { return 0 }
    }
    return 1
}

set removed_fillers {}
foreach cell $new_cells {
    lassign [dict get $anchors [$cell getName]] anchor_x anchor_y
    set width [[$cell getMaster] getWidth]
    set best {}
    foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set row_distance [expr {abs([$row_box yMin] - $anchor_y)}]
        set start [expr {$origin + (($anchor_x - $origin) / $site) * $site}]
        for {set step 0} {$step * $site < $window} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $origin || $x + $width > [$row_box xMax]} continue
                set distance [expr {abs($x - $anchor_x) + $row_distance}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {[free_at [$row getName] $x [expr {$x + $width}]]} {
                    set best [list $distance $row $x]
                }
            }
            if {[llength $best] && $step * $site > [lindex $best 0]} break
        }
    }
    if {![llength $best]} { error "eco: no free sites for [$cell getName] near $anchor_x $anchor_y" }
    lassign $best distance row x
    set row_box [$row getBBox]
    foreach filler [dict get $row_fillers [$row getName]] {
        if {[$filler getPlacementStatus] eq "NONE"} continue
        set box [$filler getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x} {
            lappend removed_fillers [$filler getName]
            $filler setPlacementStatus NONE
        }
    }
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus PLACED
    dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
    puts [format "eco: %s placed at (%.3f, %.3f) um, %.3f um from its anchor" [$cell getName] \
        [expr {$x / 1000.0}] [expr {[$row_box yMin] / 1000.0}] [expr {$distance / 1000.0}]]
}
foreach name $removed_fillers {
    odb::dbInst_destroy [$block findInst $name]
}
puts "eco: [llength $removed_fillers] fillers removed under the new cells"

# The rest of each gap takes fillers again
filler_placement -prefix ECO_FILLER_ $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Only nets on a new cell changed their pins. Their wires are destroyed and
# routed again; every other wire stays.
set changed_nets [dict create]
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_c12_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_c12_drc.rpt -verbose 1
puts "eco: [dict size $changed_nets] nets routed again"

# ============================================================================
# Base cells unchanged
# ============================================================================
set moved {}
set changed {}
dict for {name record} $base_cells {
    if {[lsearch -exact $removed_fillers $name] >= 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend changed "$name removed"; continue }
    lassign $record master location orient status
    if {[[$inst getMaster] getName] ne $master} { lappend changed "$name resized" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
puts "eco: [llength $moved] base cells moved, [llength $changed] removed or resized"
if {[llength $moved] || [llength $changed]} {
    error "eco: base cells changed: [lrange [concat $moved $changed] 0 9]"
}

save_stage route_eco

# ============================================================================
# Reports
# ============================================================================
set channel [open $reports/eco_c12_changes.rpt w]
puts $channel "cells_added [llength $new_cells]"
foreach cell $new_cells { puts $channel "added [$cell getName] [[$cell getMaster] getName]" }
puts $channel "fillers_removed [llength $removed_fillers]"
foreach name $removed_fillers { puts $channel "removed $name" }
puts $channel "nets_rerouted [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] { puts $channel "rerouted $name" }
close $channel

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
set through [lmap cell $new_cells { get_pins [$cell getName]/Y }]
report_checks -path_delay max -through $through -group_path_count 20 -endpoint_path_count 1 \
    > $reports/eco_c12_setup.rpt
report_checks -path_delay min -through $through -group_path_count 20 -endpoint_path_count 1 \
    > $reports/eco_c12_hold.rpt
