# ============================================================================
# views_timing.tcl  Liberty timing model of one mode at one corner
# ============================================================================

# One corner a session: with both loaded, the fast model would take the
# slow corner's clock-to-output.
set mode       $::env(VIEWS_MODE)
set check_name timing_${mode}_$::env(CHECK_CORNER)
source $::env(FLOW_SCRIPTS)/check_database.tcl

load_check_database
load_check_parasitics

# ============================================================================
# Constraints without driving cells
# ============================================================================
# A driving cell on the clock port would be counted into every arc of the
# model, and the chip's own driver is timed at the top, so the mode's SDC
# is read without its set_driving_cell lines.
set constraints [file dirname $::env(FLOW_SDC)]
set sdc $constraints/$mode.sdc
if {![file readable $sdc]} { check_abort "no constraints for $mode mode at $sdc" }
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept    [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} { check_abort "$sdc has no set_driving_cell line to leave out" }

set model_sdc $::env(VIEWS_WORK)/${mode}_without_drivers.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
if {[catch {read_sdc_checked $model_sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

# ============================================================================
# Model
# ============================================================================
set model $::env(VIEWS_BUILD)/julier_bb_${mode}_${check_corner}.lib
write_timing_model -corner $check_corner -library_name julier_bb_${mode}_${check_corner} \
    -cell_name julier_bb $model
if {![file exists $model] || [file size $model] == 0} { check_abort "no model written at $model" }

check_line "[file tail $model] from [file tail $sdc] less $dropped set_driving_cell line(s), clocks propagated"
check_line "libraries [llength [get_libs -quiet *]] of $check_corner"
check_verdict $check_name
