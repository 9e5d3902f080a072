# ============================================================================
# views_reports.tcl  At-speed capture timing and scan enable margin per domain
# ============================================================================

set check_name capture_$::env(CHECK_CORNER)
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set clocks {core_clk smp_clk}
set checks [dict get {ss {setup hold} ff {hold}} $check_corner]

load_check_database
load_check_parasitics

# The reports are views, so they name files without their folders
set ::check_file [file tail $::check_file]

# CHECK_CONSTRAINTS moves the mode constraints, as for a faulty copy
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/capture.sdc
if {![file readable $sdc]} { check_abort "no capture constraints at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

# A figure is judged only when it is a finite number. INF, NaN and any
# text that is not a number count as not measured.
proc finite {value} {
    if {![string is double -strict $value]} { return 0 }
    if {[catch {expr {abs($value) < 1e20}} inside]} { return 0 }
    return $inside
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# Each listed endpoint is put in the domain of its register's clock port,
# or counted as a port or other endpoint. Any of them fails the session.
find_timing_paths -path_delay max -group_path_count 1
set listing $::env(VIEWS_WORK)/${check_name}_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $listing
set channel [open $listing]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set block  [ord::get_db_block]
set stated 0
set unconstrained [dict create]
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> stated]} continue
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        check_abort "unparsed line in $listing: $line"
    }
    set domain port
    set inst [$block findInst [file dirname $endpoint]]
    if {[file dirname $endpoint] ne "." && $inst ne "NULL"} {
        set domain other
        set clock_term [$inst findITerm CLK]
        if {$clock_term ne "NULL"} {
            foreach source [clock_sources [$clock_term getNet]] {
                if {$source in $clocks} { set domain $source }
            }
        }
    }
    dict lappend unconstrained $domain $endpoint
}
set listed 0
dict for {domain endpoints} $unconstrained { incr listed [llength $endpoints] }
if {$listed != $stated} {
    check_abort "$listing states $stated unconstrained endpoints and lists $listed"
}

proc unconstrained_in {domain} {
    expr {[dict exists $::unconstrained $domain] ? [llength [dict get $::unconstrained $domain]] : 0}
}

# ============================================================================
# Untimed endpoints
# ============================================================================
# An exception can take an endpoint out of every path group, with an
# infinite slack, and check_setup does not list it. Every data pin of a
# domain's registers and SRAMs that has an arrival must therefore have a
# finite slack. Pins without an arrival are held constant (scan_en, tied
# inputs). At hold, the first stages of the synchronizers (sync_stage1)
# take only crossings, whose hold check the constraints remove.
proc untimed_pins {clock check} {
    set delay [dict get {setup max hold min} $check]
    set untimed {}
    set cut {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[finite [get_property $pin slack_$delay]]} continue
        if {![finite [get_property $pin arrival_${delay}_rise]] && ![finite [get_property $pin arrival_${delay}_fall]]} continue
        set name [get_full_name $pin]
        if {$check eq "hold" && [string match {*.sync_stage1*/D} $name]} {
            lappend cut $name
        } else {
            lappend untimed $name
        }
    }
    list $untimed $cut
}

# ============================================================================
# Domain reports
# ============================================================================
# Every endpoint of a domain's path group, one path each, worst first
proc endpoint_line {rank path} {
    lassign [path_ends $path] start end
    format "%-4d %8.1f %5d  %-16s %-16s  %s -> %s" $rank [get_property $path slack] [logic_depth $path] \
        [unit_of $start] [unit_of $end] $start $end
}

set summary [format "%-9s %-9s %9s %8s %10s %9s %13s %8s" clock check endpoints "wns ps" "tns ps" violating unconstrained untimed]
check_line $summary
check_line [string repeat - [string length $summary]]
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { check_abort "no clock $clock in $sdc" }
    set open [unconstrained_in $clock]
    foreach check $checks {
        set delay [dict get {setup max hold min} $check]
        set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
        if {![llength $paths]} {
            check_miss "$clock has no $check endpoint in capture mode at $check_corner"
            continue
        }
        lassign [untimed_pins $clock $check] untimed cut
        if {[llength $untimed]} {
            check_miss "$clock has [llength $untimed] endpoints with an arrival and no finite $check slack at $check_corner: [lrange $untimed 0 4]"
        }
        set tns 0.0
        set violating 0
        set unmeasured {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {![finite $slack]} {
                lappend unmeasured [lindex [path_ends $path] 1]
                continue
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violating
            }
        }
        if {[llength $unmeasured]} {
            check_miss "could not measure: $clock has [llength $unmeasured] $check slacks at $check_corner that are not finite numbers: [lrange $unmeasured 0 4]"
            continue
        }
        set wns [get_property [lindex $paths 0] slack]
        set row [format "%-9s %-9s %9d %8.1f %10.1f %9d %13d %8d" $clock "$check $check_corner" \
            [llength $paths] $wns $tns $violating $open [llength $untimed]]
        check_line $row

        set report $check_reports/capture_${clock}_${check}_${check_corner}.rpt
        set channel [open $report w]
        puts $channel "At-speed capture timing of $clock, $check at $check_corner"
        puts $channel "database $::check_file"
        puts $channel "parasitics $::check_parasitics"
        puts $channel "constraints [file tail $sdc], [llength [get_libs -quiet *]] libraries of $check_corner, clocks propagated"
        puts $channel ""
        puts $channel "Times in ps. Slack is reported here and judged by sign-off. Unconstrained"
        puts $channel "counts the domain's endpoints that check_setup lists in this session, untimed"
        puts $channel "the data pins of its registers and SRAMs that have an arrival and no finite"
        puts $channel "$check slack. Either fails the session, as does a slack that is not a number."
        if {[llength $cut]} {
            puts $channel "[llength $cut] first synchronizer stages have no hold check, as the crossings' exceptions state."
        }
        puts $channel ""
        puts $channel $summary
        puts $channel $row
        puts $channel ""
        puts $channel "Worst endpoints, one path each"
        puts $channel [format "%-4s %8s %5s  %-16s %-16s  %s" rank "slack" depth "start unit" "end unit" "start -> end"]
        set rank 0
        foreach path [lrange $paths 0 19] {
            puts $channel [endpoint_line [incr rank] $path]
        }
        puts $channel ""
        puts $channel "Worst path"
        close $channel
        report_checks -path_delay $delay -path_group $clock -group_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
    if {$open > 0} {
        check_miss "$clock has $open unconstrained endpoints: [lrange [dict get $unconstrained $clock] 0 4]"
    }
}

foreach domain {port other} {
    if {[unconstrained_in $domain]} {
        check_miss "[unconstrained_in $domain] unconstrained endpoints at ${domain}s: [lrange [dict get $unconstrained $domain] 0 4]"
    }
}
check_line ""
check_line "[file tail $sdc] at $check_corner; unconstrained endpoints in capture mode: $listed (listed in [file tail $listing])"

# The scan enable figure is taken at ss alone
if {$check_corner ne "ss"} {
    check_verdict $check_name
}

# ============================================================================
# Scan enable at speed
# ============================================================================
# A controller's first synchronizer stage takes the fall of scan_en at one
# edge of its clock, the second stage one period later, the pulse count
# loads at the next edge and the pulse gate passes the edge after that. The
# first capture pulse therefore comes three periods after the edge that
# takes the fall, and the fall must reach the scan enable of every flop of
# the domain a setup time before that pulse reaches the flop.
set pulse_periods 3
set enable_report $check_reports/scan_enable_$check_corner.rpt
set misses_before [llength $check_misses]

# Largest setup or hold margin of the check arcs from CLK to a pin, for one
# transition at the pin
proc check_margin {inst pin role transition} {
    set worst ""
    foreach edge [get_timing_edges -from [get_pins $inst/CLK] -to [get_pins $inst/$pin]] {
        if {![string match "* $role" [get_full_name $edge]]} continue
        foreach delay {max min} {
            set value [get_property $edge delay_${delay}_$transition]
            if {[finite $value] && ($worst eq "" || $value > $worst)} { set worst $value }
        }
    }
    return $worst
}

# Capture clock arrival at a register, empty unless its own clock alone
# reaches it
proc clock_arrival {inst edge delay clock} {
    set pin [get_pins $inst/CLK]
    set reaching [lmap found [get_property $pin clocks] { get_name $found }]
    set arrival [get_property $pin arrival_${delay}_$edge]
    expr {$reaching eq $clock && [finite $arrival] ? $arrival : ""}
}

# Loads of the scan_en tree
# The tree is walked through buffers and inverters, so each load keeps the
# polarity at which it sees scan_en.
set port_term [$block findBTerm scan_en]
if {$port_term eq "NULL"} { check_abort "no port scan_en in $::check_file" }
set enable_loads {}
set tree_cells 0
set nets [list [list [$port_term getNet] 0]]
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net inverted
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set output [$inst findITerm Y]
                if {$output eq "NULL"} { check_abort "scan_en tree cell [$inst getName] ($master) has no pin Y" }
                lappend next [list [$output getNet] [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]]
                incr tree_cells
            } else {
                lappend enable_loads [list $iterm $inverted]
            }
        }
    }
    set nets $next
}

# Scan enables by domain and the controllers' first synchronizer stages.
# The controllers' shift mux selects change only while every clock at the
# mux is low, so they have no at-speed bound.
set enables [dict create]
set synchronizers [dict create]
set mux_selects 0
set other_loads {}
foreach entry $enable_loads {
    lassign $entry iterm inverted
    set inst [$iterm getInst]
    set name [$inst getName]
    set term [[$iterm getMTerm] getName]
    if {$term eq "SE" && [is_scan_flop $inst]} {
        lassign [split [scan_domain $inst] /] domain edge
        dict lappend enables $domain [list $name $edge $inverted]
    } elseif {$term eq "D" && [string match {u_occ_*.u_scan_en_sync.sync_stage1*} $name]} {
        lassign [split [scan_domain $inst] /] domain edge
        dict lappend synchronizers $domain [list $name $edge $inverted]
    } elseif {[string match {u_occ_*.u_shift_mux.*} $name]} {
        incr mux_selects
    } else {
        lappend other_loads $name/$term
    }
}
if {[llength $other_loads]} {
    check_miss "scan_en reaches [llength $other_loads] pins that the scan enable report does not time: [lrange $other_loads 0 4]"
}
if {[dict exists $enables none]} {
    set names [lmap entry [dict get $enables none] { lindex $entry 0 }]
    check_miss "[llength $names] scan enables are in no single clock domain: [lrange $names 0 4]"
}

# Clock arrivals in capture mode, scan_en still held at 0: the latest at
# the synchronizer and the earliest at each scan flop
set sync_clocks [dict create]
foreach clock $clocks {
    if {![dict exists $enables $clock]} {
        check_miss "$clock: scan_en reaches no scan enable of the domain"
        continue
    }
    set found [expr {[dict exists $synchronizers $clock] ? [dict get $synchronizers $clock] : {}}]
    if {[llength $found] != 1} {
        check_miss "$clock: scan_en reaches [llength $found] first synchronizer stages of the controller, not 1"
        continue
    }
    set sync [lindex [dict get $synchronizers $clock] 0 0]
    set sync_clock [clock_arrival $sync rise max $clock]
    if {$sync_clock eq ""} {
        check_miss "$clock: no capture clock arrival at $sync/CLK"
        continue
    }
    dict set sync_clocks $clock $sync_clock
    set timed {}
    set untimed {}
    foreach entry [dict get $enables $clock] {
        lassign $entry name edge inverted
        set arrival [clock_arrival $name $edge min $clock]
        if {$arrival eq ""} {
            lappend untimed $name
            continue
        }
        lappend timed [list $name $edge $inverted $arrival]
    }
    dict set enables $clock $timed
    if {[llength $untimed]} {
        check_miss "$clock: [llength $untimed] scan flops without a capture clock arrival: [lrange $untimed 0 4]"
    }
}

# scan_en switching, with its fall at the port at time 0. Driving cell and
# derates stay those of the mode constraints.
if {![llength [get_clocks -quiet scan_clk]]} { check_abort "no clock scan_clk in $sdc" }
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

# Margin of each scan enable
#   bound  = periods - SE setup - synchronizer hold + clock offset
#   margin = bound - (SE arrival - controller arrival)
# The clock offset is the capture clock's earliest arrival at the flop less
# its latest arrival at the synchronizer. A fall that reaches the
# synchronizer within its hold time after an edge can still be taken at
# that edge, so a positive hold time counts against the bound.
set summary [format "%-9s %7s %7s %9s %10s %6s %6s %7s %7s %7s  %s" clock "SE pins" period \
    "SE arr" controller setup hold offset bound margin "worst SE pin"]
set rows [dict create]
set results [dict create]
set details [dict create]
foreach clock $clocks {
    if {![dict exists $sync_clocks $clock]} continue
    set period [get_property [get_clocks $clock] period]
    if {![finite $period] || $period <= 0} {
        check_miss "could not measure: $clock has a period of $period"
        continue
    }
    lassign [lindex [dict get $synchronizers $clock] 0] sync edge inverted
    set sync_transition [expr {$inverted ? "rise" : "fall"}]
    set controller [get_property [get_pins $sync/D] arrival_min_$sync_transition]
    set hold [check_margin $sync D hold $sync_transition]
    if {![finite $controller]} {
        check_miss "$clock: scan_en has no arrival at $sync/D"
        continue
    }
    if {$hold eq ""} {
        check_miss "$clock: no hold arc at $sync/D"
        continue
    }
    set hold [expr {max($hold, 0.0)}]
    set sync_clock [dict get $sync_clocks $clock]

    set margins {}
    set unmeasured {}
    foreach entry [dict get $enables $clock] {
        lassign $entry name edge inverted capture_clock
        set transition [expr {$inverted ? "rise" : "fall"}]
        set arrival [get_property [get_pins $name/SE] arrival_max_$transition]
        set setup [check_margin $name SE setup $transition]
        if {![finite $arrival] || $setup eq ""} {
            lappend unmeasured $name
            continue
        }
        set offset [expr {$capture_clock - $sync_clock}]
        set bound  [expr {$pulse_periods * $period - $setup - $hold + $offset}]
        set margin [expr {$bound - ($arrival - $controller)}]
        if {![finite $margin]} {
            lappend unmeasured $name
            continue
        }
        lappend margins [list $margin $name $arrival $setup $offset $bound]
    }
    if {[llength $unmeasured]} {
        check_miss "$clock: [llength $unmeasured] scan enables without a finite margin (no arrival of scan_en, no setup arc or a figure that is not a number): [lrange $unmeasured 0 4]"
    }
    if {![llength $margins]} {
        check_miss "$clock: no scan enable of the domain could be measured"
        continue
    }
    set margins [lsort -real -index 0 $margins]
    lassign [lindex $margins 0] margin name arrival setup offset bound
    set row [format "%-9s %7d %7.1f %9.1f %10.1f %6.1f %6.1f %7.1f %7.1f %7.1f  %s" $clock [llength $margins] \
        $period $arrival $controller $setup $hold $offset $bound $margin $name/SE]
    dict set rows $clock $row
    dict set results $clock [list $margin $bound]
    set latest [lindex [lsort -real -decreasing -index 2 $margins] 0]
    dict set details $clock [list $sync $sync_clock $margins $latest]
    if {$margin < 0} {
        check_miss [format "%s scan enable margin %.1f ps at %s/SE: arrival %.1f ps, controller %.1f ps, bound %.1f ps" \
            $clock $margin $name $arrival $controller $bound]
    }
}

# ============================================================================
# Scan enable report
# ============================================================================
set channel [open $enable_report w]
puts $channel "Scan enable at speed of core_clk and smp_clk at $check_corner"
puts $channel "database $::check_file"
puts $channel "parasitics $::check_parasitics"
puts $channel "constraints [file tail $sdc] with the case analysis on scan_en lifted and its input delay set to 0 on"
puts $channel "scan_clk, driving cell and derates as in shift.sdc; capture clocks measured first, with scan_en"
puts $channel "held at 0; [llength [get_libs -quiet *]] libraries of $check_corner, clocks propagated"
puts $channel ""
puts $channel "Times in ps from the fall of scan_en at the port. SE arr is the latest arrival of the fall at the"
puts $channel "worst scan enable, controller the earliest at the D pin of the controller's first synchronizer"
puts $channel "stage. The first capture pulse comes $pulse_periods periods after the edge at which that stage takes"
puts $channel "the fall. Setup is the flop's SE setup and hold the synchronizer's D hold (0 if negative), both"
puts $channel "from the library at the pins' slews. Offset is the capture clock's earliest arrival at the flop"
puts $channel "less its latest arrival at the synchronizer, both in capture mode."
puts $channel "  bound  = $pulse_periods periods - setup - hold + offset"
puts $channel "  margin = bound - (SE arr - controller)"
puts $channel ""
puts $channel $summary
foreach clock $clocks {
    if {[dict exists $rows $clock]} { puts $channel [dict get $rows $clock] }
}
dict for {clock detail} $details {
    lassign $detail sync sync_clock margins latest
    puts $channel ""
    puts $channel [format "%s: synchronizer %s, clock %.1f ps; latest SE arrival %.1f ps at %s/SE" \
        $clock $sync $sync_clock [lindex $latest 2] [lindex $latest 1]]
    puts $channel [format "%-4s %7s %7s %6s %7s %7s  %s" rank margin "SE arr" setup offset bound "scan enable"]
    set rank 0
    foreach entry [lrange $margins 0 9] {
        lassign $entry margin name arrival setup offset bound
        puts $channel [format "%-4d %7.1f %7.1f %6.1f %7.1f %7.1f  %s/SE" [incr rank] $margin $arrival $setup $offset $bound $name]
    }
    puts $channel ""
    set worst [lindex $margins 0 1]
    puts $channel "Path of the fall to $worst/SE"
    puts $channel [format "%9s  %s" arrival pin]
    set ends [find_timing_paths -path_delay max -fall_from [get_ports scan_en] -to [get_pins $worst/SE]]
    if {![llength $ends]} {
        puts $channel "no timed path"
        continue
    }
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        puts $channel [format "%9.1f  %s (%s)" [get_property $point arrival] [get_full_name $pin] $cell]
    }
}
puts $channel ""
set ring_enables [expr {[dict exists $enables ring_clk] ? [llength [dict get $enables ring_clk]] : 0}]
puts $channel "scan_en passes $tree_cells buffers and inverters. It also reaches $ring_enables scan enables of the"
puts $channel "ring domain, which scan_clk captures in test mode, and $mux_selects shift mux selects of the controllers."
puts $channel "Neither is bounded here. Other loads: [expr {[llength $other_loads] ? [lrange $other_loads 0 4] : "none"}]."
set enable_misses [lrange $check_misses $misses_before end]
foreach miss $enable_misses {
    puts $channel "MISS $miss"
}
puts $channel "scan_enable_$check_corner: [expr {[llength $enable_misses] ? "FAIL" : "PASS"}]"
close $channel

check_line ""
dict for {clock result} $results {
    lassign $result margin bound
    check_line [format "scan enable of %s at %s: margin %.1f ps, bound %.1f ps" $clock $check_corner $margin $bound]
}
check_line "scan enable at $check_corner: [file tail $enable_report]"
check_verdict $check_name
