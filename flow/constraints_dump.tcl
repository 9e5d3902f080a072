# ============================================================================
# constraints_dump.tcl  One mode's constraints as the timer reads them
# ============================================================================

set mode       $::env(DUMP_MODE)
set check_name constraints_${mode}_$::env(DUMP_GRADE)
source $::env(FLOW_SCRIPTS)/check_database.tcl

load_check_database
load_check_parasitics

# The mode files ask for the mean clock arrivals of a built tree, which the
# database holds where it has the tree's buffers
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $clock_buffers} {
        set ::clock_tree_built 1
        break
    }
}

# ============================================================================
# Constraints
# ============================================================================
# DUMP_SDC lists the files in the order read, the grade's first
foreach file $::env(DUMP_SDC) {
    if {![file readable $file]} { check_abort "no constraints at $file" }
    if {[catch {read_sdc $file} message]} { check_abort "[file tail $file] did not read: $message" }
    check_line "read $file"
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ============================================================================
# Dump
# ============================================================================
# The writer's file, with continued lines joined, comments and blank lines
# dropped and the commands sorted, so that two dumps compare line by line
set written $::env(DUMP_OUT).written
write_sdc -digits 6 $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands {}
foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
}
set commands [lsort $commands]
set channel [open $::env(DUMP_OUT) w]
puts $channel [join $commands "\n"]
close $channel

# Clock summary
foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] { format %.3f [sta::time_sta_ui $edge] }]
    check_line [format "clock %-9s period %9.3f  waveform %-18s sources %s" [get_name $clock] \
        [get_property $clock period] $waveform \
        [lmap source [get_property $clock sources] { get_full_name $source }]]
}
foreach kind {create_clock set_clock_uncertainty set_input_delay set_output_delay set_max_delay \
              set_false_path set_case_analysis set_timing_derate set_driving_cell set_load} {
    check_line [format "%-22s %6d" $kind [llength [lsearch -all -glob $commands "$kind *"]]]
}
check_line "[llength $commands] commands in $::env(DUMP_OUT); clock tree [expr {$::clock_tree_built ? "built, clocks propagated" : "not built"}]"
check_verdict $check_name
