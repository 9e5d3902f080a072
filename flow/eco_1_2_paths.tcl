# ============================================================================
# eco_1_2_paths.tcl  Slack of the paths through release 1.2's ECO cells
# ============================================================================

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "none"}]
set check_name eco_1_2_paths_${mode}_[expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
source $::env(FLOW_SCRIPTS)/check_database.tcl

# Shift mode selects the scan inputs, so a path through the new logic to a
# data input may go untimed there; the scan inputs of the added registers
# and of their chain neighbours are timed in every mode.
set timed [dict create func 1 capture 1 shift 0]
if {![dict exists $timed $mode]} {
    check_abort "CHECK_MODE is $mode, not one of [dict keys $timed]"
}
if {$check_setup_failed} { check_abort "setup did not read: $check_setup_message" }

# ============================================================================
# The ECO's cells
# ============================================================================
# The layout stage lists every cell that it added and every chain
# neighbour. The database must hold exactly those cells under the ECO's
# prefixes, besides the added registers.
set changes $check_reports/eco_1_2_changes.rpt
if {![file readable $changes]} { check_abort "no change report at $changes" }
set listed {}
set neighbours {}
set channel [open $changes]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^added (\S+) (\S+) (\S+)$} $line -> group name master]} {
        lappend listed [list $name $master]
    } elseif {[regexp {^neighbour (\S+) (\S+) ([0-9]+)$} $line -> register neighbour chain]} {
        lappend neighbours $register $neighbour
    } elseif {[regexp {^cells_added ([0-9]+)$} $line -> stated]} {
        set added_count $stated
    }
}
close $channel
if {![info exists added_count] || $added_count != [llength $listed]} {
    check_abort "$changes states [expr {[info exists added_count] ? $added_count : "no"}] added cells and lists [llength $listed]"
}

load_check_database
load_check_parasitics

set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/$mode.sdc
if {![file readable $sdc]} { check_abort "no constraints for $mode mode at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set is_listed [dict create]
foreach record $listed {
    lassign $record name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { check_abort "$name of the change report is not in the database" }
    if {[[$inst getMaster] getName] ne $master} {
        check_miss "$name is [[$inst getMaster] getName], the change report says $master"
    }
    dict set is_listed $name 1
}
foreach inst [$block getInsts] {
    if {[regexp {^eco_c1[45]_} [$inst getName]] && ![dict exists $is_listed [$inst getName]]} {
        check_miss "[$inst getName] carries the ECO's prefix but is not in the change report"
    }
}

# ============================================================================
# Paths through each new cell
# ============================================================================
set delay [dict get {ss max   ff min}  $check_corner]
set check [dict get {ss setup ff hold} $check_corner]

# Worst path through or to PINS; the slack, or {} where none is timed
proc worst_path {kind pins} {
    if {$kind eq "through"} {
        set paths [find_timing_paths -path_delay $::delay -through $pins -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    } else {
        set paths [find_timing_paths -path_delay $::delay -to $pins -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    }
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [figure [get_property $path slack] "the slack of a path $kind $pins"] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set header [format "%-40s %-24s %-8s %9s  %s" cell master pins "$check ps" "start -> end"]
check_line "$mode mode, $check at $check_corner"
check_line $header
check_line [string repeat - [string length $header]]
set worst ""
proc row {name master label must result} {
    if {![llength $result]} {
        check_line [format "%-40s %-24s %-8s %9s  %s" $name $master $label - "no timed path"]
        if {$must} { check_miss "no timed $::check path $label of $name" }
        return
    }
    lassign $result slack start end
    check_line [format "%-40s %-24s %-8s %9.1f  %s -> %s" $name $master $label $slack $start $end]
    if {$::worst eq "" || $slack < $::worst} { set ::worst $slack }
    if {$slack < 0} { check_miss [format "%s slack %.1f ps %s of %s" $::check $slack $label $name] }
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { check_abort "[$inst getName] has no pin $name" }
    sta::db_to_sta_pin $iterm
}

foreach record [lsort -index 0 $listed] {
    lassign $record name master
    set inst [$block findInst $name]
    if {[regexp {^(SDF|DFF)} $master]} {
        row $name $master "from QN" [dict get $timed $mode] [worst_path through [pin $inst QN]]
        row $name $master "to D" [dict get $timed $mode] [worst_path to [pin $inst D]]
        row $name $master "to SI" 1 [worst_path to [pin $inst SI]]
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [sta::db_to_sta_pin $iterm] }
    }
    row $name $master through [dict get $timed $mode] [worst_path through $outputs]
}
foreach {register neighbour} $neighbours {
    set inst [$block findInst $neighbour]
    if {$inst eq "NULL"} { check_abort "chain neighbour $neighbour is not in the database" }
    row $neighbour [[$inst getMaster] getName] "to SI" 1 [worst_path to [pin $inst SI]]
}
if {$worst ne ""} { check_line [format "worst %s slack through the ECO's cells %.1f ps" $check $worst] }

check_verdict $check_name
