# ============================================================================
# views_reports.tcl  At-speed capture timing per domain at one corner
# ============================================================================

set check_name capture_$::env(CHECK_CORNER)
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set clocks {core_clk smp_clk}
set checks [dict get {ss {setup hold} ff {hold}} $check_corner]

load_check_database
load_check_parasitics

# CHECK_CONSTRAINTS moves the mode constraints, as for a faulty copy
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/capture.sdc
if {![file readable $sdc]} { check_abort "no capture constraints at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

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
# Domain reports
# ============================================================================
# Every endpoint of a domain's path group, one path each, worst first
proc endpoint_line {rank path} {
    lassign [path_ends $path] start end
    format "%-4d %8.1f %5d  %-16s %-16s  %s -> %s" $rank [get_property $path slack] [logic_depth $path] \
        [unit_of $start] [unit_of $end] $start $end
}

set summary [format "%-9s %-9s %9s %8s %10s %9s %13s" clock check endpoints "wns ps" "tns ps" violating unconstrained]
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
        set tns 0.0
        set violating 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violating
            }
        }
        set wns [get_property [lindex $paths 0] slack]
        set row [format "%-9s %-9s %9d %8.1f %10.1f %9d %13d" $clock "$check $check_corner" \
            [llength $paths] $wns $tns $violating $open]
        check_line $row

        set report $check_reports/capture_${clock}_${check}_${check_corner}.rpt
        set channel [open $report w]
        puts $channel "At-speed capture timing of $clock, $check at $check_corner"
        puts $channel "database $::check_file"
        puts $channel "parasitics $::check_parasitics"
        puts $channel "constraints $sdc, [llength [get_libs -quiet *]] libraries of $check_corner, clocks propagated"
        puts $channel ""
        puts $channel "Times in ps. Slack is reported here and judged by sign-off. Unconstrained"
        puts $channel "counts the domain's endpoints that check_setup lists in this session."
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
check_line "[file tail $sdc] at $check_corner; unconstrained endpoints in capture mode: $listed (listed in $listing)"
check_verdict $check_name
