# ============================================================================
# check_clocks.tcl  Insertion delay and skew of the fast clocks
# ============================================================================

set check_name check_clocks
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set insertion_limit 350.0
set skew_limit      80.0
set clocks          {core_clk smp_clk}

load_check_database
load_check_parasitics

# CHECK_CONSTRAINTS moves the mode constraints, as for a faulty copy
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] && $::env(CHECK_CONSTRAINTS) ne ""
    ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/func.sdc
if {![file readable $sdc]} { check_abort "no constraints at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

# ============================================================================
# Sinks
# ============================================================================
# Every register and SRAM clock pin, each in the domain of the functional
# clock port that its clock net reaches. The controllers' own flops (their
# pulse counters) run on the master clock ahead of the controller and feed
# only its pulse gate, so they are left out and counted apart.
set block     [ord::get_db_block]
set sinks     [dict create]
set excluded  0
set no_domain {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_name $cell]
    if {[string match u_occ_* $name]} {
        incr excluded
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { check_abort "register $name is not in the database" }
    set clock_term [$inst findITerm [get_name $pin]]
    if {$clock_term eq "NULL"} { check_abort "no pin [get_full_name $pin] in the database" }
    set sources {}
    foreach source [clock_sources [$clock_term getNet]] {
        if {$source in $functional_clocks} { lappend sources $source }
    }
    if {[llength $sources] != 1} {
        lappend no_domain $name
        continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
    dict lappend sinks [lindex $sources 0] [list $pin $edge]
}
if {[llength $no_domain]} {
    check_miss "[llength $no_domain] registers reach no single functional clock: [lrange $no_domain 0 4]"
}

# ============================================================================
# Arrivals
# ============================================================================
# Late arrivals at ss from the clock port, with the constraints' 5% late
# derate. In func the clock passes one controller mux, in capture the
# pulse gate and both muxes.
set header [format "%-8s %-9s %6s %6s %8s %8s %8s %8s  %s" mode clock sinks timed "min ps" "mean ps" "max ps" "skew ps" "latest sink"]
check_line $header
check_line [string repeat - [string length $header]]

proc measure_mode {mode} {
    global sinks clocks insertion_limit skew_limit
    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]] == 0} { check_abort "no clock $clock in the constraints" }
        if {![dict exists $sinks $clock]} {
            check_miss "$mode $clock has no sinks"
            continue
        }
        set arrivals {}
        set untimed {}
        set unmeasured {}
        foreach entry [dict get $sinks $clock] {
            lassign $entry pin edge
            set reaching [lmap found [get_property $pin clocks] { get_name $found }]
            if {$reaching ne $clock} {
                lappend untimed "[get_full_name $pin] ([expr {[llength $reaching] ? $reaching : "no clock"}])"
                continue
            }
            set arrival [get_property $pin arrival_max_$edge]
            if {![is_figure $arrival]} {
                lappend unmeasured "[get_full_name $pin] ($edge [shown $arrival])"
                continue
            }
            lappend arrivals [list [expr {double($arrival)}] [get_full_name $pin]]
        }
        set count [llength [dict get $sinks $clock]]
        if {[llength $untimed]} {
            check_miss "$mode $clock: [llength $untimed] of $count sinks not timed by $clock alone: [lrange $untimed 0 2]"
        }
        if {[llength $unmeasured]} {
            check_miss "$mode $clock: [llength $unmeasured] of $count sinks have no finite arrival: [lrange $unmeasured 0 2]"
        }
        if {![llength $arrivals]} {
            check_miss "$mode $clock: no sink has an arrival"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set sum 0.0
        foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
        set low  [lindex $arrivals 0 0]
        set high [lindex $arrivals end 0]
        set skew [expr {$high - $low}]
        check_line [format "%-8s %-9s %6d %6d %8.1f %8.1f %8.1f %8.1f  %s" $mode $clock $count [llength $arrivals] \
            $low [expr {$sum / [llength $arrivals]}] $high $skew [lindex $arrivals end 1]]
        if {$high > $insertion_limit} {
            check_miss [format "%s %s insertion delay %.1f ps over %.0f ps at %s" $mode $clock $high $insertion_limit [lindex $arrivals end 1]]
        }
        if {$skew > $skew_limit} {
            check_miss [format "%s %s skew %.1f ps over %.0f ps (%s to %s)" $mode $clock $skew $skew_limit \
                [lindex $arrivals 0 1] [lindex $arrivals end 1]]
        }
    }
}

# ============================================================================
# Modes
# ============================================================================
# func.sdc holds test_mode and scan_en at 0; capture differs only in
# test_mode, which is set to 1 here by the same case analysis.
measure_mode func
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
measure_mode capture

check_line ""
check_line "late arrivals at ss from each clock port, with the 5% late derate of func.sdc;"
check_line "capture sets test_mode 1 and scan_en 0 by case analysis"
check_line [format "limits: insertion delay %.0f ps, skew %.0f ps; %d controller flops left out (u_occ_*)" \
    $insertion_limit $skew_limit $excluded]
check_verdict $check_name
