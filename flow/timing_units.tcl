# ============================================================================
# timing_units.tcl  Failing endpoints by unit in one mode and corner
# ============================================================================

set mode       $::env(CHECK_MODE)
set check_name units_${mode}_$::env(CHECK_CORNER)
source $::env(FLOW_SCRIPTS)/check_database.tcl

load_check_database
load_check_parasitics

set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] && $::env(CHECK_CONSTRAINTS) ne ""
    ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/$mode.sdc
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

check_line "grade file [file tail $::env(FLOW_GRADE_SDC)], mode file [file tail $sdc], corner $check_corner"
check_line [format "core_clk period %.1f ps" [get_property [get_clocks core_clk] period]]

foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay -group_path_count 500000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 0]
    set worst_paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst 1e30
    set worst_end "-"
    set worst_clock "-"
    set worst_unit {}
    foreach path $worst_paths {
        set slack [figure [get_property $path slack] "worst $check slack"]
        if {$slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $path endpoint]]
            set worst_clock [get_name [get_property $path endpoint_clock]]
        }
    }
    set count 0
    set tns 0.0
    set units {}
    set clocks {}
    set seen {}
    set sram 0
    set bins {}
    set bounded 0
    set from_ports 0
    set port_counts {}
    set port_worst {}
    foreach path $paths {
        set slack [figure [get_property $path slack] "$check slack"]
        if {$slack >= 0} continue
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        incr count
        set tns [expr {$tns + $slack}]
        set pin [get_property $path endpoint]
        set unit [expr {[get_property $pin is_port] ? "port" : [unit_of $end]}]
        set clock [get_name [get_property $path endpoint_clock]]
        dict incr units $unit
        set start [get_property $path startpoint]
        set touches 0
        foreach end_pin [list $start $pin] {
            if {![get_property $end_pin is_port] && [string match fakeram* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
                set touches 1
            }
        }
        incr sram $touches
        if {[$path is_path_delay]} { incr bounded }
        if {[get_property $start is_port]} {
            incr from_ports
            set port_bus [bus_of [get_full_name $start]]
            dict incr port_counts "$port_bus -> $unit"
            if {![dict exists $port_worst "$port_bus -> $unit"] || $slack < [dict get $port_worst "$port_bus -> $unit"]} {
                dict set port_worst "$port_bus -> $unit" $slack
            }
        }
        dict incr bins [expr {$slack < -40 ? "below -40" : ($slack < -20 ? "-40 to -20" : "-20 to 0")}]
        dict incr clocks $clock
        if {![dict exists $worst_unit $unit] || $slack < [dict get $worst_unit $unit]} {
            dict set worst_unit $unit $slack
        }
    }
    if {$worst_end eq "-"} { check_abort "no $check path in $mode at $check_corner" }
    check_line [format "SUMMARY %-7s %-2s %-5s wns %9.1f tns %11.1f failing %6d  worst end %s (%s)" \
        $mode $check_corner $check $worst $tns $count $worst_end $worst_clock]
    check_line [format "KIND    %-7s %-2s %-5s %6d under set_max_delay, %d from ports" $mode $check_corner $check $bounded $from_ports]
    foreach {key number} $port_counts {
        check_line [format "PORT    %-7s %-2s %-5s %-30s %6d  worst %8.1f" $mode $check_corner $check $key $number [dict get $port_worst $key]]
    }
    check_line [format "SRAM    %-7s %-2s %-5s %6d failing paths start or end at an SRAM" $mode $check_corner $check $sram]
    foreach {bin number} $bins {
        check_line [format "BIN     %-7s %-2s %-5s %-11s %6d" $mode $check_corner $check $bin $number]
    }
    foreach {clock number} [lsort -stride 2 -index 1 -integer -decreasing $clocks] {
        check_line [format "CLOCK   %-7s %-2s %-5s %-9s %6d" $mode $check_corner $check $clock $number]
    }
    foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        check_line [format "UNIT    %-7s %-2s %-5s %-9s %6d  worst %8.1f" $mode $check_corner $check $unit $number \
            [dict get $worst_unit $unit]]
    }
}
check_verdict $check_name
