# ============================================================================
# eco_c12_paths.tcl  Slack of the paths through the C12 ECO's cells
# ============================================================================

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "none"}]
set check_name eco_c12_paths_${mode}_[expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
source $::env(FLOW_SCRIPTS)/check_database.tcl

# Shift mode selects the scan inputs, so no path reaches a data input
# through the ECO's cells there
set timed [dict create func 1 capture 1 shift 0]
if {![dict exists $timed $mode]} {
    check_abort "CHECK_MODE is $mode, not one of [dict keys $timed]"
}
if {$check_setup_failed} { check_abort "setup did not read: $check_setup_message" }

load_check_database
load_check_parasitics

set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/$mode.sdc
if {![file readable $sdc]} { check_abort "no constraints for $mode mode at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

# ============================================================================
# Paths through each new cell
# ============================================================================
set delay [dict get {ss max   ff min}  $check_corner]
set check [dict get {ss setup ff hold} $check_corner]

set expected 17
set cells [lsort [lmap cell [get_cells -quiet eco_c12_*] { get_name $cell }]]
if {[llength $cells] != $expected} {
    check_abort "[llength $cells] cells named eco_c12_*, not the ECO's $expected"
}

set header [format "%-30s %-26s %9s  %s" cell master "$check ps" "start -> end"]
check_line "$mode mode, $check at $check_corner"
check_line $header
check_line [string repeat - [string length $header]]
set worst ""
foreach name $cells {
    set master [get_property [get_cells $name] ref_name]
    set paths [find_timing_paths -path_delay $delay -through [get_pins $name/Y] -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    if {![llength $paths]} {
        check_line [format "%-30s %-26s %9s  %s" $name $master - "no timed path"]
        if {[dict get $timed $mode]} { check_miss "no timed $check path through $name" }
        continue
    }
    set path  [lindex $paths 0]
    set slack [figure [get_property $path slack] "the slack through $name"]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    check_line [format "%-30s %-26s %9.1f  %s -> %s" $name $master $slack $start $end]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { check_miss [format "%s slack %.1f ps through %s" $check $slack $name] }
}
if {$worst ne ""} { check_line [format "worst %s slack through the ECO's cells %.1f ps" $check $worst] }

check_verdict $check_name
