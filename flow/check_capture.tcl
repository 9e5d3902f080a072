# ============================================================================
# check_capture.tcl  At-speed capture timing of each fast domain
# ============================================================================

set check_name check_capture
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set clocks {core_clk smp_clk}

load_check_database
load_check_parasitics

# CHECK_CONSTRAINTS moves the mode constraints, as for a faulty copy
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] && $::env(CHECK_CONSTRAINTS) ne ""
    ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/capture.sdc
if {![file readable $sdc]} { check_abort "no constraints at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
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
# sign-off; this check fails on an unconstrained endpoint, an empty
# domain or a slack that is not a finite number.
proc path_line {rank path} {
    lassign [path_ends $path] start end
    set slack [get_property $path slack]
    if {[is_figure $slack]} { set slack [format %.1f $slack] }
    format "%-4d %8s %5d  %-16s %-16s  %s -> %s" $rank [shown $slack] [logic_depth $path] \
        [unit_of $start] [unit_of $end] $start $end
}

set pin_counts [dict create]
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
    set slacks {}
    set unmeasured {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![is_figure $slack]} {
            lappend unmeasured "[get_full_name [get_property $path endpoint]] ([shown $slack])"
            continue
        }
        lappend slacks $slack
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr violating
        }
    }
    if {[llength $unmeasured]} {
        check_miss "$clock: [llength $unmeasured] of [llength $paths] paths have no finite slack: [lrange $unmeasured 0 2]"
    }

    # The path search keeps slacks up to 1e9 ps, so an endpoint whose setup
    # check is lost (slack INF) is found only at the data pins. A pin that
    # no data reaches is held by case analysis or tied, and has no check.
    set arriving 0
    set held 0
    set lost {}
    foreach pin [all_registers -clock $clock -data_pins] {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$rise eq "-INF" && $fall eq "-INF"} {
            incr held
            continue
        }
        incr arriving
        set slack [get_property $pin slack_max]
        if {!([is_figure $rise] || [is_figure $fall]) || ![is_figure $slack]} {
            lappend lost "[get_full_name $pin] ([shown $slack])"
        }
    }
    dict set pin_counts $clock [list $arriving [llength $lost] $held]
    if {[llength $lost]} {
        check_miss "$clock: [llength $lost] of $arriving data pins with an arrival have no finite setup slack: [lrange $lost 0 2]"
    }

    if {![llength $slacks]} {
        check_miss "$clock has no finite setup slack in capture mode"
        continue
    }
    set wns [tcl::mathfunc::min {*}$slacks]
    set hold_slack none
    if {![llength $hold]} {
        check_miss "$clock has no hold path in capture mode"
    } elseif {![is_figure [get_property [lindex $hold 0] slack]]} {
        check_miss "$clock: hold slack [shown [get_property [lindex $hold 0] slack]] is not a finite number"
    } else {
        set hold_slack [format %.1f [get_property [lindex $hold 0] slack]]
    }
    set row [format "%-9s %9d %8.1f %10.1f %9d %9s %13d" $clock [llength $paths] $wns $tns $violating $hold_slack $open]
    check_line $row

    set channel [open $check_reports/check_capture_$clock.rpt w]
    puts $channel "At-speed capture timing of $clock, ss, $sdc"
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
dict for {clock counts} $pin_counts {
    check_line [format "%s register data pins: %d with an arrival (%d without a finite setup slack), %d that no data reaches" \
        $clock {*}$counts]
}
check_verdict $check_name
