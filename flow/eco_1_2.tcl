# ============================================================================
# eco_1_2.tcl  Functional ECO for C14 and C15 on the routed 1.1 block
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl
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
# Every base cell, 1.1's ECO cells among them, is fixed, and its place and
# size recorded, so that the end of the script can show that none moved or
# changed and that only the listed cells were removed.
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $base_cells] cells in the base"

# The base is timed on its own wires, so that a new load goes where it
# costs no slack
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# Registers by their RTL name, without the suffix that synthesis adds
proc rtl_name {name} {
    set name [string map {\\ ""} $name]
    set cut [string first "\$" $name]
    if {$cut > 0} { set name [string range $name 0 [expr {$cut - 1}]] }
    return $name
}

# The database escapes the brackets of bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict lappend registers [rtl_name [$inst getName]] $inst }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco: no single register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# New cells
# ============================================================================
set new_cells {}
set groups    [dict create]

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# new_cell GROUP MASTER NAME {PIN NET ...}: a cell with its pins connected,
# placed later
proc new_cell {group master name connections} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "eco: no master $master" }
    set cell [odb::dbInst_create $::block $library_cell $name]
    if {$cell eq "NULL"} { error "eco: cell $name of $master not made" }
    foreach {pin net} $connections {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
    }
    lappend ::new_cells $cell
    dict lappend ::groups $group $cell
    return $cell
}

# A cell with one output that drives a new net named after it
proc new_gate {group master name connections} {
    set output [new_net ${name}_net]
    new_cell $group $master $name [concat $connections Y $output]
    return $output
}

# A register's data input through a new cell: the old data net becomes
# one of the cell's inputs, and the cell drives the register
proc replace_data {group register master name connections} {
    set data [pin_net $register D]
    set output [new_net ${name}_net]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $output
    new_cell $group $master $name [string map [list OLD_DATA $data] [concat $connections Y $output]]
}

# ============================================================================
# Cones of the 1.2 netlist
# ============================================================================
# The resynthesized netlist gives the fan-in cone of each changed or added
# register back to register outputs and to named wrapper cells. The cones
# are read here and copied cell for cell; register names match the base,
# gate and net names do not.
set cones [dict create]
foreach {group names} {
    deadline {u_slot.deadline_cycles}
    stale    {u_slot.rx_unasked u_slot.rx_stale}
} {
    set file $::env(FLOW_BUILD)/eco_1_2_cones_$group.tcl
    set words [list python3 $::env(FLOW_SCRIPTS)/eco_1_2_cones.py $::env(ECO_NEW_NETLIST) \
        --group $group --out $file]
    foreach name $names { lappend words --register $name }
    puts [exec {*}$words]
    source $file
}

# Copies of a signal through buffers and inverter pairs, such as the
# branches of the reset tree
proc signal_copies {net} {
    set copies [list [list $net 0]]
    for {set index 0} {$index < [llength $copies] && $index < 2000} {incr index} {
        lassign [lindex $copies $index] current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUFx* $master]} {
                lappend copies [list [pin_net $inst Y] $parity]
            } elseif {[regexp {^(INVx|CKINVDCx)} $master]} {
                lappend copies [list [pin_net $inst Y] [expr {1 - $parity}]]
            }
        }
    }
    lmap copy $copies { if {[lindex $copy 1]} continue; lindex $copy 0 }
}

# The copy whose paths keep the most setup slack, among those driven
# within 40 um of a point; the new loads slow only that branch. The root
# of a reset tree has the least slack of all.
proc quiet_copy {net point} {
    lassign $point x y
    set best {}
    foreach copy [signal_copies $net] {
        set driver NULL
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getInst]] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 40000} continue
        set paths [find_timing_paths -path_delay max -through [sta::db_to_sta_pin $driver] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {![llength $best] || $slack > [lindex $best 0]} { set best [list $slack $copy] }
    }
    if {![llength $best]} { error "eco: no copy of [$net getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um" }
    puts [format "eco: %s joined on %s, %.1f ps of setup slack" [$net getName] [[lindex $best 1] getName] [lindex $best 0]]
    return [lindex $best 1]
}

# copy_cone GROUP PREFIX: the cone's cells as new cells named PREFIX_N after
# the new netlist's cell _N_; returns the nets by the new netlist's names
proc copy_cone {group prefix} {
    set nets [dict create]
    set points {}
    dict for {key leaf} [dict get $::cones $group leaves] {
        lassign $leaf kind name pin
        if {$kind eq "register" && [dict exists $::registers $name]
            && [[register $name] getPlacementStatus] ne "NONE"} {
            lappend points [centre [register $name]]
        }
    }
    set count [llength $points]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]

    # Inputs on the base: register outputs as they are, a wrapper cell's
    # output on a quiet copy of its tree near the cone
    dict for {key leaf} [dict get $::cones $group leaves] {
        lassign $leaf kind name pin
        switch -- $kind {
            register {
                dict set nets $key [pin_net [register $name] $pin]
            }
            cell {
                set inst [$::block findInst [db_name $name]]
                if {$inst eq "NULL"} { error "eco: no cell $name in the base" }
                dict set nets $key [quiet_copy [pin_net $inst $pin] $middle]
            }
            default {
                error "eco: the $group cone reads $kind $name, which the script does not join"
            }
        }
    }

    # An output that nothing in the cone reads stays unconnected; a net
    # named once is only its driver's
    set read [dict create]
    foreach record [dict get $::cones $group cells] {
        foreach {pin key} [lindex $record 2] { dict incr read $key }
    }
    foreach target [dict get $::cones $group targets] { dict incr read [lindex $target 2] 2 }

    set made {}
    foreach record [dict get $::cones $group cells] {
        lassign $record source master pins
        set library_cell [[ord::get_db] findMaster $master]
        if {$library_cell eq "NULL"} { error "eco: no master $master" }
        set name ${prefix}_[string trim $source _]
        foreach {pin key} $pins {
            set terminal [$library_cell findMTerm $pin]
            if {$terminal eq "NULL"} { error "eco: $master has no pin $pin" }
            if {[$terminal getIoType] eq "OUTPUT"} {
                if {[dict get $read $key] > 1} {
                    dict set nets $key [new_net ${name}_[string tolower $pin]]
                } else {
                    set pins [dict remove $pins $pin]
                }
            }
        }
        lappend made [list $name $master $pins]
    }
    foreach record $made {
        lassign $record name master pins
        set connections {}
        foreach {pin key} $pins {
            if {![dict exists $nets $key]} { error "eco: $name/$pin reads $key, which the cone lacks" }
            lappend connections $pin [dict get $nets $key]
        }
        new_cell $group $master $name $connections
    }
    return $nets
}

# ============================================================================
# C14: added registers rx_unasked[1:0] and rx_stale[1:0]
# ============================================================================
# Each is the scan twin of the new netlist's flop, as the flow's scan swap
# gives it, under the new netlist's name. Clock, scan enable and chain are
# joined once it is placed.
set added_registers {}
foreach target [dict get $cones stale targets] {
    lassign $target instance master key
    if {[dict exists $registers [rtl_name $instance]]} { error "eco: [rtl_name $instance] is in the base" }
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]
        || ![dict exists $scan_twins $base]} {
        error "eco: no scan twin for $master of $instance"
    }
    set output [new_net eco_c14_[regsub -all {[^A-Za-z0-9]+} [rtl_name $instance] _]_qn]
    set flop [new_cell registers [dict get $scan_twins $base]$flavour [db_name $instance] [list QN $output]]
    dict set registers [rtl_name $instance] [list $flop]
    lappend added_registers $flop
}

# ----------------------------------------------------------------------------
# rx_stale_ask = fft_rx_ask && (smp_in_reset || rx_stale != 0)
# ----------------------------------------------------------------------------
# smp_in_reset is the peer reset synchronizer's output inverted, which its
# QN gives. The question that u_slot's released logic sees is
# fft_rx_ask && !rx_stale_ask, inverted here as the register's QN is.
set ask   [register u_fft.rx_ask]
set ask_n [pin_net $ask QN]
set stale_pending [new_gate question NAND2x1_ASAP7_75t_R eco_c14_stale_pending \
    [list A [pin_net [register u_slot.rx_stale\[0\]] QN] B [pin_net [register u_slot.rx_stale\[1\]] QN]]]
set stale_cause [new_gate question OR2x2_ASAP7_75t_R eco_c14_stale_cause \
    [list A [pin_net [register u_slot.u_smp_source.u_peer_rst.sync_stage2] QN] B $stale_pending]]

# Registers that a load of the question reaches, by unit
proc load_units {iterm} {
    set units {}
    set seen [dict create]
    set frontier [list $iterm]
    while {[llength $frontier]} {
        set load [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set inst [$load getInst]
        if {[is_register $inst] || [$inst isBlock]} {
            lappend units [unit_of [rtl_name [$inst getName]]]
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[dict size $seen] > 500} { error "eco: the loads of [[$iterm getInst] getName] spread too far" }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} { lappend frontier $next }
            }
        }
    }
    lsort -unique $units
}

# The scan input on the register's output stays, and so does any load
# outside u_slot
set slot_loads {}
foreach iterm [$ask_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
    set units [load_units $iterm]
    if {$units eq "u_slot"} {
        lappend slot_loads $iterm
    } elseif {"u_slot" in $units} {
        error "eco: [$inst getName] reaches u_slot and [join $units {, }]"
    }
}
if {![llength $slot_loads]} { error "eco: u_fft.rx_ask has no load in u_slot" }
set question_n [new_gate question OR2x2_ASAP7_75t_R eco_c14_question_n [list A $ask_n B $stale_cause]]
foreach iterm $slot_loads {
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the gated question"
    $iterm disconnect
    $iterm connect $question_n
}

# ----------------------------------------------------------------------------
# A stale question is answered as a drop
# ----------------------------------------------------------------------------
# fft_rx_drop <= old | rx_stale_ask, and rx_drop_seen <= old + rx_stale_ask,
# both 0 in reset. A stale question leaves the old logic without a
# question, so its count is at most 2 there and the sum does not wrap.
set reset [quiet_copy [pin_net [$block findInst u_core_rst_sync.u_bypass_mux] Y] [centre $ask]]
set ask_high [new_gate question INVx1_ASAP7_75t_R eco_c14_rx_ask [list A $ask_n]]
set stale_ask [new_gate question AND3x1_ASAP7_75t_R eco_c14_stale_ask \
    [list A $ask_high B $stale_cause C $reset]]

replace_data question [register u_slot.fft_rx_drop] OR2x2_ASAP7_75t_R eco_c14_rx_drop_stale \
    [list A OLD_DATA B $stale_ask]

set seen_low  [register u_slot.rx_drop_seen\[0\]]
set seen_high [register u_slot.rx_drop_seen\[1\]]
set old_low   [pin_net $seen_low D]
replace_data question $seen_low XOR2x2_ASAP7_75t_R eco_c14_drop_seen_0 \
    [list A OLD_DATA B $stale_ask]
replace_data question $seen_high AO21x1_ASAP7_75t_R eco_c14_drop_seen_1 \
    [list A1 $old_low A2 $stale_ask B OLD_DATA]

# ----------------------------------------------------------------------------
# rx_unasked and rx_stale next state
# ----------------------------------------------------------------------------
# rx_unasked_next = rx_unasked + fft_rx_started - fft_rx_ask, with
# fft_rx_started the FFT collector's allocate_take; rx_stale loads it in a
# sample reset and counts down on each stale question.
set stale_nets [copy_cone stale eco_c14]
foreach target [dict get $cones stale targets] {
    lassign $target instance master key
    [[register [rtl_name $instance]] findITerm D] connect [dict get $stale_nets $key]
}

# ============================================================================
# C15: deadline_cycles <= max(0, gap_budget - cfg_m[9:1] - 1440 - rx_drain_cycles)
# ============================================================================
# rx_drain_cycles is the table of engine_m and engine_mod[1]. The whole
# term is the new netlist's cone, and the old term's cells go once no load
# is left on them.
set deadline_nets [copy_cone deadline eco_c15]
set old_data {}
foreach target [dict get $cones deadline targets] {
    lassign $target instance master key
    set flop [register [rtl_name $instance]]
    lappend old_data [pin_net $flop D]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $deadline_nets $key]
}

# A removed cell's inputs are swept in turn. Registers, macros, clock
# gates, cells the RTL instantiates by name and 1.1's ECO cells stay.
proc removable {inst} {
    set master [[$inst getMaster] getName]
    expr {![is_register $inst] && ![$inst isBlock] && ![string match ICG* $master]
          && [string first . [$inst getName]] < 0 && ![string match eco_* [$inst getName]]}
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed_cells {}
set touched_nets  [dict create]
set pending [lmap net $old_data { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![removable $driver]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $input
        } else {
            dict set touched_nets [$input getName] 1
            lappend pending [$input getName]
        }
    }
    lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched_nets [$output getName]
        odb::dbNet_destroy $output
    }
}
puts "eco: [llength $removed_cells] cells of the old deadline term removed"
puts "eco: [llength $new_cells] cells added: [join [lmap {group cells} $groups { format "%s %d" $group [llength $cells] }] {, }]"

# ============================================================================
# Targets of the new cells
# ============================================================================
# Each cell's target is the mean of the placed cells that it connects and
# of the targets of the new cells beside it, found by repeated averaging.
# Nets of many pins pull only towards their driver, so that a reset leaf
# or a wide register output does not drag a cell across its loads.
set is_new [dict create]
foreach cell $new_cells { dict set is_new [$cell getName] 1 }
set fixed_points [dict create]
set neighbours   [dict create]
foreach cell $new_cells {
    set points {}
    set beside {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        foreach other $pins {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {[dict exists $is_new [$inst getName]]} {
                lappend beside [$inst getName]
            } elseif {[llength $pins] <= 12 || [$other isOutputSignal]} {
                lappend points [centre $inst]
            }
        }
    }
    dict set fixed_points [$cell getName] $points
    dict set neighbours [$cell getName] $beside
}

set all_points [concat {*}[dict values $fixed_points]]
set count [llength $all_points]
set start [list [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / $count}] \
                [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / $count}]]
set targets [dict create]
foreach cell $new_cells { dict set targets [$cell getName] $start }
for {set round 0} {$round < 60} {incr round} {
    foreach cell $new_cells {
        set name [$cell getName]
        set points [dict get $fixed_points $name]
        foreach other [dict get $neighbours $name] { lappend points [dict get $targets $other] }
        if {![llength $points]} { error "eco: $name connects nothing" }
        set count [llength $points]
        dict set targets $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
                                     [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
    }
}

# ============================================================================
# Timing repair of the new logic
# ============================================================================
# The new cells stand at their targets, overlapping, while setup and hold
# are repaired on placement estimates. Only new cells and new nets may
# change: every base cell and net is dont_touch for the repair, and every
# base cell is locked. Left free, the repair rebuffers the reset tree and
# moves base loads behind its buffers.
foreach cell $new_cells {
    lassign [dict get $targets [$cell getName]] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
}
set protected {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend protected $net
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend protected $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 15 -skip_last_gasp
repair_timing -hold -hold_margin 8
report_worst_slack -max
report_worst_slack -min

foreach item $protected { $item setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }

# Repair names its cells after itself. Each takes the prefix of the fix
# whose cells it joins, so that every new cell carries an ECO prefix.
set unnamed {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && ![regexp {^(eco_c1[45]_|u_slot\.)} [$inst getName]]} {
        lappend unnamed $inst
    }
}
set serial 0
while {[llength $unnamed]} {
    set left {}
    foreach inst $unnamed {
        set prefix ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[regexp {^(eco_c1[45])_} [[$other getInst] getName] -> found]} {
                    if {$prefix eq "" || $found eq "eco_c15"} { set prefix $found }
                }
            }
        }
        if {$prefix eq ""} { lappend left $inst; continue }
        $inst rename ${prefix}_repair_[incr serial]
    }
    if {[llength $left] == [llength $unnamed]} { error "eco: repair cells join no ECO cell: [[lindex $left 0] getName]" }
    set unnamed $left
}

# Repair may have replaced new cells or added its own, so the new cells
# are taken from the block again, each at the place that repair left it
set new_cells {}
set targets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    lappend new_cells $inst
    dict set targets [$inst getName] [centre $inst]
}
set groups [dict create]
foreach cell $new_cells {
    set group repair
    foreach {pattern name} {eco_c1?_repair_* repair eco_c15_* deadline eco_c14_\[0-9\]* stale eco_c14_* question u_slot.* registers} {
        if {[string match $pattern [$cell getName]]} { set group $name; break }
    }
    dict lappend groups $group $cell
}
puts "eco: [llength $new_cells] cells after repair: [join [lmap {group cells} $groups { format "%s %d" $group [llength $cells] }] {, }]"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each cell goes on the nearest free sites to its target, where only
# fillers or removed cells stood. Those fillers are removed, and the rest
# of their gap is filled again.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

proc is_filler {inst} {
    expr {[lsearch -exact $::fillers [[$inst getMaster] getName]] >= 0}
}

# Occupied intervals of each row near the targets, fillers left out
set window 20000
set xs [lmap {name point} $targets { lindex $point 0 }]
set ys [lmap {name point} $targets { lindex $point 1 }]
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
set occupied    [dict create]
set row_fillers [dict create]
foreach row $rows { dict set occupied [$row getName] {} }
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || ![dict exists $base_cells [$inst getName]]} continue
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
    foreach interval [dict get $::occupied $row_name] {
        lassign $interval start end
        if {$low < $end && $high > $start} { return 0 }
    }
    return 1
}

set removed_fillers {}
foreach cell $new_cells {
    lassign [dict get $targets [$cell getName]] target_x target_y
    set width [[$cell getMaster] getWidth]
    set target_x [expr {$target_x - $width / 2}]
    set best {}
    foreach row [lsort -command [list apply {{y a b} {
        expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
    }} [expr {$target_y - [[$cell getMaster] getHeight] / 2}]] $rows] {
        set row_box [$row getBBox]
        set row_distance [expr {abs([$row_box yMin] + [$row_box dy] / 2 - $target_y)}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} break
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set first [expr {$origin + (($target_x - $origin) / $site) * $site}]
        for {set step 0} {$step * $site < $window} {incr step} {
            if {[llength $best] && $step * $site + $row_distance > [lindex $best 0] + $site} break
            foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                if {$x < $origin || $x + $width > [$row_box xMax]} continue
                set distance [expr {abs($x - $target_x) + $row_distance}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {[free_at [$row getName] $x [expr {$x + $width}]]} {
                    set best [list $distance $row $x]
                }
            }
        }
    }
    if {![llength $best]} { error "eco: no free sites for [$cell getName] near $target_x $target_y" }
    lassign $best distance row x
    set row_box [$row getBBox]
    if {[dict exists $row_fillers [$row getName]]} {
        foreach filler [dict get $row_fillers [$row getName]] {
            if {[$filler getPlacementStatus] eq "NONE"} continue
            set box [$filler getBBox]
            if {[$box xMin] < $x + $width && [$box xMax] > $x} {
                lappend removed_fillers [$filler getName]
                $filler setPlacementStatus NONE
            }
        }
    }
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus PLACED
    dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
    puts [format "eco: %s placed at (%.3f, %.3f) um, %.3f um from its target" [$cell getName] \
        [expr {$x / 1000.0}] [expr {[$row_box yMin] / 1000.0}] [expr {$distance / 1000.0}]]
}
foreach name $removed_fillers {
    odb::dbInst_destroy [$block findInst $name]
}
puts "eco: [llength $removed_fillers] fillers removed under the new cells"

# ============================================================================
# Clock and scan of the added registers
# ============================================================================
# Each added register takes the leaf clock net, the scan enable and the
# chain place of the nearest scan flop of its own unit on an ungated
# core_clk leaf, in a chain that stays within 600 flops. It goes in ahead
# of that flop, which is its chain neighbour.
set chain_limit 600

proc scan_successor {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} { lappend found [list flop $inst] }
                if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} { lappend next [pin_net $inst Y] }
            }
        }
        set frontier $next
    }
    return $found
}

proc trace_chains {} {
    set chains {}
    set index 0
    while {[set port [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
        set net [$port getNet]
        set flops {}
        while 1 {
            set next [scan_successor $net]
            if {[llength $next] != 1} { error "eco: chain $index reaches [llength $next] scan inputs after [llength $flops] flops" }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} { error "eco: chain $index ends at $item" }
                break
            }
            lappend flops $item
            set net [pin_net $item QN]
        }
        lappend chains $flops
        incr index
    }
    return $chains
}

# A leaf net of the core_clk tree with no clock gate above it
proc ungated_core_leaf {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        if {[$driver getName] eq "u_occ_core.u_mode_mux.u_mux"} { return 1 }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [pin_net $driver A]
    }
    return 0
}

set chains [trace_chains]
set chain_of [dict create]
set chain_length {}
set index 0
foreach flops $chains {
    if {[scan_domain [lindex $flops 0]] eq "core_clk/rise"} {
        foreach flop $flops { dict set chain_of [$flop getName] $index }
    }
    lappend chain_length [llength $flops]
    incr index
}

set neighbours_after {}
foreach flop $added_registers {
    lassign [centre $flop] x y
    set unit [unit_of [rtl_name [$flop getName]]]
    set best {}
    dict for {name index} $chain_of {
        if {[lindex $chain_length $index] + 1 > $chain_limit} continue
        if {[unit_of [rtl_name $name]] ne $unit} continue
        if {$name in [lmap record $neighbours_after { lindex $record 1 }]} continue
        set candidate [$block findInst $name]
        if {![string match SDFH* [[$candidate getMaster] getName]]} continue
        lassign [centre $candidate] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        if {![ungated_core_leaf [pin_net $candidate CLK]]} continue
        set best [list $distance $candidate $index]
    }
    if {![llength $best]} { error "eco: no chain place for [$flop getName] in $unit" }
    lassign $best distance neighbour index
    lset chain_length $index [expr {[lindex $chain_length $index] + 1}]

    [$flop findITerm CLK] connect [pin_net $neighbour CLK]
    [$flop findITerm SE] connect [pin_net $neighbour SE]
    [$flop findITerm SI] connect [pin_net $neighbour SI]
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect [pin_net $flop QN]
    foreach inst [list $flop $neighbour] {
        if {[scan_domain $inst] ne "core_clk/rise"} { error "eco: [$inst getName] is in [scan_domain $inst]" }
    }
    lappend neighbours_after [list [$flop getName] [$neighbour getName] $index]
    puts [format "eco: %s goes ahead of %s in chain %d, %.3f um away" [$flop getName] [$neighbour getName] \
        $index [expr {$distance / 1000.0}]]
}

set lengths [lmap flops [trace_chains] { llength $flops }]
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {[tcl::mathfunc::max {*}$lengths] > $chain_limit} { error "eco: a chain holds over $chain_limit flops" }

# The rest of each gap takes fillers again
filler_placement -prefix ECO12_FILLER_ $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Nets on a new cell, and nets that lost a pin to a removed or rewired
# cell, are routed again; every other wire stays.
set changed_nets [dict create]
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach name [concat [dict keys $touched_nets] [list [$ask_n getName]]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set changed_nets $name $net }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_1_2_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_1_2_drc.rpt -verbose 1
puts "eco: [dict size $changed_nets] nets routed again"

# ============================================================================
# Base cells unchanged
# ============================================================================
set removed_names [dict create]
foreach record $removed_cells { dict set removed_names [lindex $record 0] 1 }
foreach name $removed_fillers { dict set removed_names $name 1 }
set moved {}
set changed {}
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $removed_names $name]} { lappend changed "$name removed" }
        continue
    }
    lassign $record master location orient status
    if {[[$inst getMaster] getName] ne $master} { lappend changed "$name resized" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
puts "eco: [llength $moved] base cells moved, [llength $changed] removed or resized beyond the list"
if {[llength $moved] || [llength $changed]} {
    error "eco: base cells changed: [lrange [concat $moved $changed] 0 9]"
}

save_stage route_eco

# ============================================================================
# Reports
# ============================================================================
set channel [open $reports/eco_1_2_changes.rpt w]
puts $channel "cells_added [llength $new_cells]"
dict for {group cells} $groups {
    foreach cell $cells { puts $channel "added $group [$cell getName] [[$cell getMaster] getName]" }
}
puts $channel "cells_removed [llength $removed_cells]"
foreach record $removed_cells { puts $channel "removed [lindex $record 0] [lindex $record 1]" }
puts $channel "cells_resized 0"
puts $channel "fillers_removed [llength $removed_fillers]"
foreach name $removed_fillers { puts $channel "filler $name" }
puts $channel "chain_neighbours [llength $neighbours_after]"
foreach record $neighbours_after { puts $channel "neighbour [join $record { }]" }
puts $channel "nets_rerouted [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] { puts $channel "rerouted $name" }
close $channel

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
set through {}
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { lappend through [get_pins [$cell getName]/[[$iterm getMTerm] getName]] }
    }
}
report_checks -path_delay max -through $through -group_path_count 40 -endpoint_path_count 1 \
    -scenes {ss capture_ss shift_ss} > $reports/eco_1_2_setup.rpt
report_checks -path_delay min -through $through -group_path_count 40 -endpoint_path_count 1 \
    -scenes {ff capture_ff shift_ff} > $reports/eco_1_2_hold.rpt
