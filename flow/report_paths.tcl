# ============================================================================
# report_paths.tcl  Worst paths of each clock domain and mode
# ============================================================================

# ============================================================================
# Joined report
# ============================================================================
# Run in tclsh with PATHS_PARTS, the sessions' reports are joined into
# PATHS_REPORT: every summary row in one table, then the path tables. A
# session's report holds its summary header and rule on lines 4 and 5,
# its rows up to the next blank line, then its tables.
if {[info exists ::env(PATHS_PARTS)]} {
    # Each time of a row is a number with one decimal as the session writes
    # it, or a dash where the term does not apply; INF, NaN or an empty
    # column stops the join. COLUMNS holds word index, name and whether a
    # dash may stand.
    proc check_row {part line columns} {
        set words [regexp -all -inline {\S+} $line]
        foreach {index name dash} $columns {
            set word [lindex $words $index]
            if {[regexp {^-?[0-9]+(\.[0-9])?$} $word] || ($dash && $word eq "-")} continue
            if {$word eq ""} { set word empty }
            puts stderr "report_paths: $part: $name is $word, not a number: [string trim $line]"
            exit 1
        }
    }
    set summary_columns {4 slack 0  5 depth 0  6 cells 0  7 nets 0  8 c2q 0  9 check 0
                         10 launch 1  11 capture 1  12 skew 1}
    set path_columns    {1 slack 0  2 depth 0  3 cells 0  4 nets 0  5 c2q 0  6 check 0
                         7 launch 1  8 capture 1  9 skew 1  10 crpr 0}

    set summary {}
    set tables  {}
    set sources {}
    foreach part $::env(PATHS_PARTS) {
        set name [file rootname [file tail $part]]
        if {![file readable $part]} {
            puts stderr "report_paths: no report of $name at $part"
            exit 1
        }
        set channel [open $part]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        if {[lindex $lines end] ne "$name: PASS"} {
            puts stderr "report_paths: $part does not end in '$name: PASS'"
            exit 1
        }
        set header [lindex $lines 3]
        set blank  [lsearch -exact -start 5 $lines ""]
        if {[lindex $lines 4] ne [string repeat - [string length $header]] || $blank < 6} {
            puts stderr "report_paths: $part has no summary rows"
            exit 1
        }
        lappend sources "database [lrange [lindex $lines 0] 2 end]" [lindex $lines 1]
        if {![llength $summary]} { lappend summary $header [lindex $lines 4] }
        foreach row [lrange $lines 5 [expr {$blank - 1}]] {
            check_row $part $row $summary_columns
            lappend summary $row
        }
        foreach row [lrange $lines $blank end-1] {
            if {[regexp {^[0-9]+ } $row]} { check_row $part $row $path_columns }
            lappend tables $row
        }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] != 2} {
        puts stderr "report_paths: the sessions read different databases or parasitics: $sources"
        exit 1
    }

    set channel [open $::env(PATHS_REPORT) w]
    puts $channel "Worst paths of each clock domain and mode, setup at ss and hold at ff"
    puts $channel [join $sources "\n"]
    puts $channel ""
    puts $channel [join $summary "\n"]
    puts $channel ""
    puts $channel "Times in ps. Launch and capture are the clock arrivals at the register clock"
    puts $channel "pins from the clock edge, and skew is capture less launch. c2q is the start"
    puts $channel "register's or SRAM's clock-to-output (an input port's delay), and check the"
    puts $channel "end's setup or hold time (an output port's delay); sram names the SRAM end"
    puts $channel "of the path. Cells and nets are the cell and wire delays of the data path"
    puts $channel "after the launch, and depth counts its cell arcs. Each corner was read in a"
    puts $channel "session of its own. Slack is reported here and judged by sign-off."
    puts $channel [join $tables "\n"]
    close $channel
    puts "report_paths: [expr {[llength $summary] - 2}] summary rows in $::env(PATHS_REPORT)"
    exit 0
}

# ============================================================================
# Session
# ============================================================================
# One mode at one corner: setup at ss, hold at ff
set mode       [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "none"}]
set check_name paths_${mode}_[expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
source $::env(FLOW_SCRIPTS)/check_database.tcl

# The clocks that time the design's registers in each mode, each of which
# must have paths. In shift every controller and the ring clock mux pass
# scan_clk, and in capture the ring domain runs on scan_clk through its
# mux. Any other clock with paths (such as the controllers' own flops on
# core_clk and smp_clk in shift) is reported as well.
set mode_domains {
    func    {core_clk smp_clk ring_clk}
    shift   {scan_clk}
    capture {core_clk smp_clk scan_clk}
}
if {![dict exists $mode_domains $mode]} {
    check_abort "CHECK_MODE is $mode, not one of [dict keys $mode_domains]"
}
set required [dict get $mode_domains $mode]

set delay [dict get {ss max   ff min}  $check_corner]
set check [dict get {ss setup ff hold} $check_corner]
set count [dict get {ss 5     ff 3}    $check_corner]

# ============================================================================
# Libraries
# ============================================================================
# Every library of the corner is loaded, and none of the other
set tag      [string toupper $check_corner]
set expected [llength [corner_libraries $tag]]
set loaded   [lmap library [get_libs -quiet *] { get_name $library }]
set foreign  {}
foreach library $loaded {
    if {![string match *_${tag}_* $library] && $library ni $macros} { lappend foreign $library }
}
if {[llength $loaded] != $expected || [llength $foreign]} {
    check_abort "the $check_corner session holds [llength $loaded] libraries, not the corner's $expected: $loaded"
}
foreach macro $macros {
    if {![llength [get_lib_cells -quiet $macro/$macro]]} { check_abort "no timing view of $macro" }
}

# ============================================================================
# Database, parasitics and constraints
# ============================================================================
load_check_database
load_check_parasitics

# Extraction must reach every driver that has a load, or a path is timed
# without its wires. Outputs left open (such as an adder's unused carry)
# have no wire to extract and are counted apart.
proc driver_loads {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    } else {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} { return -1 }
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set parasitics_source [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
if {$parasitics_source eq "extract"} {
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set stated [dict create]
    set listed [dict create unannotated {} {partially unannotated} {}]
    set kind   ""
    foreach line [split $listing "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
            dict set stated $kind $number
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
            dict lappend listed $kind $driver
        } else {
            check_abort "unparsed line of the parasitic annotation report: $line"
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $stated $kind] || [dict get $stated $kind] != [llength [dict get $listed $kind]]} {
            check_abort "the parasitic annotation report does not list its $kind drivers"
        }
    }
    set open_outputs 0
    set missing {}
    foreach driver [concat {*}[dict values $listed]] {
        if {[driver_loads $driver] == 0} {
            incr open_outputs
        } else {
            lappend missing $driver
        }
    }
    if {[llength $missing]} {
        check_abort "[llength $missing] drivers with loads are not fully annotated: [lrange $missing 0 4]"
    }
    set check_parasitics "$check_parasitics; $open_outputs open outputs without parasitics"
}

# CHECK_CONSTRAINTS moves the mode constraints, as for a faulty copy
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : [file dirname $::env(FLOW_SDC)]}]
set sdc $constraints/$mode.sdc
if {![file readable $sdc]} { check_abort "no constraints for $mode mode at $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc} message]} { check_abort $message }
set_propagated_clock [all_clocks]

# ============================================================================
# Path terms
# ============================================================================
# Times in ps. The launch is taken at the clock edge at 0, so a path that
# is not single-cycle stops the report instead of being misread. Every
# register and SRAM is rising-edge.
proc owner_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    get_name [get_cells -of_objects $pin]
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} { return port }
    get_property [get_cells -of_objects $pin] ref_name
}

proc path_terms {path clock delay} {
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin   [get_property [lindex $points end] pin]

    set end_name [get_full_name $end_pin]
    set period [figure [get_property [get_clocks $clock] period] "the period of $clock"]
    set edge   [expr {[figure [$path target_clk_time] "the capture edge of the path to $end_name"] * 1e12}]
    set single [expr {$delay eq "max" ? $period : 0.0}]
    if {abs($edge - $single) > 0.01} {
        check_abort [format "the %s path to %s is captured at %.1f ps, not at %.1f ps" \
            $delay [get_full_name $end_pin] $edge $single]
    }

    # Cell arcs and wires of the data path
    set cells 0.0
    set nets  0.0
    set depth 0
    set last_owner   ""
    set last_arrival ""
    foreach point $points {
        set arrival [figure [get_property $point arrival] "the arrival at [get_full_name [get_property $point pin]]"]
        set owner   [owner_of [get_property $point pin]]
        if {$last_arrival ne "" && $owner ne "" && $owner eq $last_owner} {
            set cells [expr {$cells + $arrival - $last_arrival}]
            incr depth
        } elseif {$last_arrival ne ""} {
            set nets [expr {$nets + $arrival - $last_arrival}]
        }
        set last_owner   $owner
        set last_arrival $arrival
    }

    # Launch at the start's clock pin, the latest arrival for setup and
    # the earliest for hold
    set start_arrival [figure [get_property [lindex $points 0] arrival] "the arrival at [get_full_name $start_pin]"]
    if {[get_property $start_pin is_port]} {
        set launch "-"
        set c2q $start_arrival
    } else {
        set clock_pin [lindex [[[$path path] start_path] pins] 1]
        if {$clock_pin eq "" || [owner_of $clock_pin] ne [owner_of $start_pin]} {
            check_abort "no clock pin found for the start [get_full_name $start_pin]"
        }
        set reaching [lmap found [get_property $clock_pin clocks] { get_name $found }]
        if {$reaching ne $clock} {
            check_abort "[get_full_name $clock_pin] is reached by [expr {[llength $reaching] ? $reaching : "no clock"}], not $clock alone"
        }
        set launch [figure [get_property $clock_pin arrival_${delay}_rise] \
            "the $delay rise arrival at [get_full_name $clock_pin]"]
        set c2q [expr {$start_arrival - $launch}]
    }

    # Capture at the end's clock pin
    if {[$path target_clk_path] eq "NULL"} {
        set capture "-"
        set skew "-"
    } else {
        set capture [expr {[figure [$path target_clk_delay] "the capture clock arrival at $end_name"] * 1e12}]
        set skew [expr {$launch eq "-" ? "-" : $capture - $launch}]
    }

    set start_cell [cell_of $start_pin]
    set end_cell   [cell_of $end_pin]
    set sram "-"
    if {[string match fakeram* $start_cell]} { set sram start }
    if {[string match fakeram* $end_cell]}   { set sram [expr {$sram eq "start" ? "both" : "end"}] }

    set start_unit [expr {$start_cell eq "port" ? "port" : [unit_of [get_full_name $start_pin]]}]
    set end_unit   [expr {$end_cell eq "port" ? "port" : [unit_of [get_full_name $end_pin]]}]
    set slack  [figure [get_property $path slack] "the slack of the path to $end_name"]
    set margin [expr {[figure [$path margin] "the check time at $end_name"] * 1e12}]
    set crpr   [expr {[figure [$path check_crpr] "the pessimism removed at $end_name"] * 1e12}]
    list $slack $depth $cells $nets $c2q $margin $launch $capture $skew $crpr $sram \
        $start_unit $end_unit [get_full_name $start_pin] $end_name
}

# A time in ps, or a dash where the term does not apply
proc ps {value} {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
}

# ============================================================================
# Paths
# ============================================================================
# For each domain, the worst paths launched and captured by its clock, one
# for each pair of start and end registers (bus bits together), worst
# first.
set row_format  "%-8s %-9s %-9s %8s %5s %7s %7s %7s %7s %7s %7s %7s %-5s  %s -> %s"
set path_format "%-4s %8s %5s %7s %7s %7s %7s %7s %7s %7s %7s %-5s  %-14s %-14s  %s -> %s"
set summary [format $row_format mode check domain slack depth cells nets c2q check launch capture skew sram \
    "start unit" "end unit"]
check_line $summary
check_line [string repeat - [string length $summary]]

foreach clock $required {
    if {![llength [get_clocks -quiet $clock]]} { check_abort "no clock $clock in $sdc" }
}

set tables {}
set idle   {}
foreach clock [lmap found [all_clocks] { get_name $found }] {
    set candidates [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 2000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
    if {![llength $candidates] && $clock ni $required} {
        lappend idle $clock
        continue
    }
    set listed {}
    set seen   {}
    set others 0
    foreach path $candidates {
        if {[get_name [get_property $path startpoint_clock]] ne $clock ||
            [get_name [get_property $path endpoint_clock]] ne $clock} {
            incr others
            continue
        }
        lassign [path_ends $path] start end
        set key "[bus_of $start] [bus_of $end]"
        if {$key in $seen} continue
        lappend seen $key
        lappend listed [path_terms $path $clock $delay]
        if {[llength $listed] >= $count} break
    }
    if {![llength $listed]} {
        check_abort "$clock has no $check path in $mode mode at $check_corner ([llength $candidates] in its group, $others launched by another clock)"
    }

    lassign [lindex $listed 0] slack depth cells nets c2q margin launch capture skew crpr sram start_unit end_unit
    check_line [format $row_format $mode "$check $check_corner" $clock [ps $slack] $depth [ps $cells] [ps $nets] \
        [ps $c2q] [ps $margin] [ps $launch] [ps $capture] [ps $skew] $sram $start_unit $end_unit]

    lappend tables ""
    lappend tables "$clock, $check at $check_corner in $mode mode: worst [llength $listed] from [llength $candidates] endpoints searched"
    if {$others} { lappend tables "($others endpoints launched by another clock are left out)" }
    lappend tables [format $path_format rank slack depth cells nets c2q check launch capture skew crpr sram \
        "start unit" "end unit" start end]
    set rank 0
    foreach terms $listed {
        lassign $terms slack depth cells nets c2q margin launch capture skew crpr sram start_unit end_unit start end
        lappend tables [format $path_format [incr rank] [ps $slack] $depth [ps $cells] [ps $nets] [ps $c2q] \
            [ps $margin] [ps $launch] [ps $capture] [ps $skew] [ps $crpr] $sram $start_unit $end_unit $start $end]
    }
}

foreach line $tables { check_line $line }
check_line ""
check_line "[file tail $sdc] at $check_corner with [llength $loaded] libraries, clocks propagated"
if {[llength $idle]} { check_line "no $check path in $mode mode: [join $idle {, }]" }
check_verdict $check_name
