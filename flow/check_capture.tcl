# ============================================================================
# check_capture.tcl  At-speed capture timing of each fast domain
# ============================================================================

set check_name check_capture
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set clocks {core_clk smp_clk}

load_check_database
load_check_parasitics

set constraints [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
read_sdc_checked $constraints/capture.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# Each listed endpoint is put in the domain of its register's clock port,
# or counted as a port.
find_timing_paths -path_delay max -group_path_count 1
set listing $check_reports/check_capture_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $listing
set channel [open $listing]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set block [ord::get_db_block]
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

# ============================================================================
# Domains
# ============================================================================
# Setup and hold at ss in capture mode, each domain's path group holding
# its registers, SRAMs and ports. Slack is reported here and judged by
# sign-off; this check fails on an unconstrained endpoint or an empty
# domain.
proc path_line {rank path} {
    lassign [path_ends $path] start end
    format "%-4d %8.1f %5d  %-16s %-16s  %s -> %s" $rank [get_property $path slack] [logic_depth $path] \
        [unit_of $start] [unit_of $end] $start $end
}

set summary [format "%-9s %9s %8s %10s %9s %9s %13s" clock endpoints "wns ps" "tns ps" violating "hold ps" unconstrained]
check_line $summary
check_line [string repeat - [string length $summary]]
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} { check_abort "no clock $clock in capture.sdc" }
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    set hold  [find_timing_paths -path_delay min -path_group $clock -group_path_count 1 -sort_by_slack]
    set open  [expr {[dict exists $unconstrained $clock] ? [llength [dict get $unconstrained $clock]] : 0}]
    if {![llength $paths]} {
        check_miss "$clock times no endpoint in capture mode"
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
    set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
    set row [format "%-9s %9d %8.1f %10.1f %9d %9s %13d" $clock [llength $paths] $wns $tns $violating $hold_slack $open]
    check_line $row

    set channel [open $check_reports/check_capture_$clock.rpt w]
    puts $channel "At-speed capture timing of $clock, ss, constraints/capture.sdc"
    puts $channel "parasitics $::check_parasitics"
    puts $channel ""
    puts $channel $summary
    puts $channel $row
    puts $channel ""
    puts $channel "Worst setup paths, one an endpoint"
    puts $channel [format "%-4s %8s %5s  %-16s %-16s  %s" rank "slack ps" depth "start unit" "end unit" "start -> end"]
    set rank 0
    foreach path [lrange $paths 0 4] {
        puts $channel [path_line [incr rank] $path]
    }
    close $channel
    if {$open > 0} {
        check_miss "$clock has $open unconstrained endpoints: [lrange [dict get $unconstrained $clock] 0 4]"
    }
}

foreach domain {port other} {
    if {[dict exists $unconstrained $domain]} {
        check_miss "[llength [dict get $unconstrained $domain]] unconstrained endpoints at ${domain}s: [lrange [dict get $unconstrained $domain] 0 4]"
    }
}
check_line ""
check_line "unconstrained endpoints in capture mode: $listed (listed in [file tail $listing])"
check_verdict $check_name
