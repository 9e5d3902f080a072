# ============================================================================
# reports.tcl  Worst paths by domain and port interface
# ============================================================================

# Unit of an instance: its top-level instance name, or top for ports
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return top
}

# Register or port name without bit indices, for grouping bus bits
proc bus_of {name} {
    regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*$} $name ""] {[*]}
}

# Cells passed between start and end, the start register not counted
proc logic_depth {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_name [get_cells -of_objects $start]]}]
    set depth 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {[get_name [get_cells -of_objects $pin]] ne $start_cell} { incr depth }
    }
    return $depth
}

proc path_ends {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set end   [get_property [lindex $points end] pin]
    set start_name [expr {[get_property $start is_port] ? [get_full_name $start] : [get_name [get_cells -of_objects $start]]}]
    set end_name   [expr {[get_property $end is_port] ? [get_full_name $end] : [get_name [get_cells -of_objects $end]]}]
    list $start_name $end_name
}

# ============================================================================
# Register-to-register paths
# ============================================================================
# The worst paths inside one clock, one line for each pair of start and end
# registers (bus bits together), worst first.
proc report_domain_paths {channel clock count} {
    set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 2000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 1e6]
    set seen {}
    set listed 0
    puts $channel [format "%-6s %4s %5s  %-16s %-16s  %s" rank depth slack "start unit" "end unit" "start -> end"]
    foreach path $paths {
        if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
        if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
        lassign [path_ends $path] start end
        set key "[bus_of $start] [bus_of $end]"
        if {$key in $seen} continue
        lappend seen $key
        incr listed
        puts $channel [format "%-6s %4d %5.0f  %-16s %-16s  %s -> %s" $listed [logic_depth $path] \
            [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
        if {$listed >= $count} break
    }
}

# ============================================================================
# Summary
# ============================================================================
# Worst setup slack by capturing clock (register and port paths), by port
# interface, and of the bounded paths (set_max_delay).
proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc report_summary {channel} {
    foreach clock {core_clk smp_clk ring_clk scan_clk} {
        puts $channel [format "%-26s %10s ps" "setup $clock" [worst_slack -path_group $clock]]
    }
    puts $channel [format "%-26s %10s ps" "setup bounded paths" [worst_slack -path_group [list {path delay}]]]
    foreach {label direction ports} {
        s_axis_in   -from {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}
        m_axis_out  -to   {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast s_axis_tready}
        cnv_rx_in   -from {cnv_rx_*}
        cnv_tx_out  -to   {cnv_tx_*}
        ring_in     -from {ring_in_*}
        ring_out    -to   {ring_out_*}
    } {
        puts $channel [format "%-26s %10s ps" "port $label" [worst_slack $direction [get_ports $ports]]]
    }
    puts $channel [format "%-26s %10.1f ps" "setup total negative" [expr {[total_negative_slack -max]}]]
    puts $channel [format "%-26s %10.1f ps" "hold worst" [worst_slack_min]]
}

proc worst_slack_min {} {
    set paths [find_timing_paths -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} { return 0.0 }
    get_property [lindex $paths 0] slack
}

proc write_timing_reports {stage} {
    set channel [open $::env(FLOW_BUILD)/reports/${stage}_summary.rpt w]
    report_summary $channel
    close $channel
    set channel [open $::env(FLOW_BUILD)/reports/${stage}_domain_paths.rpt w]
    foreach clock {core_clk smp_clk} {
        puts $channel "$clock"
        report_domain_paths $channel $clock 10
        puts $channel ""
    }
    close $channel
}
