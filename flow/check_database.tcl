# ============================================================================
# check_database.tcl  Routed database at the slow corner for checks
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================
# The mode constraints ask for the mean clock arrival without naming a
# corner, which fails once a tree exists in a session of two corners. The
# checks therefore load one corner alone, the slow one unless CHECK_CORNER
# names ff. A library that does not read stops the check below.
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
rename define_corners check_define_corners
rename read_liberty   check_read_liberty
proc define_corners {args} { check_define_corners $::check_corner }
proc read_liberty {args} {
    if {[lindex $args 0] eq "-corner" && [lindex $args 1] ne $::check_corner} return
    check_read_liberty {*}$args
}
set check_setup_failed [catch {source $::env(FLOW_SCRIPTS)/setup.tcl} check_setup_message]
rename define_corners {}
rename read_liberty   {}
rename check_define_corners define_corners
rename check_read_liberty   read_liberty

# CHECK_REPORTS moves the reports, as for the faulty copies
set check_reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$::env(FLOW_BUILD)/reports"}]
file mkdir $check_reports

# ============================================================================
# Database
# ============================================================================
# CHECK_DB names a .odb or .def; without it the routed database of the
# flow is read, as .odb where it exists and otherwise as .def.
proc check_database_file {} {
    if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
        set file $::env(CHECK_DB)
    } else {
        set file $::build_dir/final.odb
        if {![file exists $file]} { set file $::build_dir/final.def }
    }
    if {![file readable $file]} {
        check_abort "no database at $file"
    }
    return $file
}

proc load_check_database {} {
    set file [check_database_file]
    switch -- [file extension $file] {
        .odb    { set failed [catch {read_db $file} message] }
        .def    { set failed [catch {read_def $file} message] }
        default { check_abort "$file is neither .odb nor .def" }
    }
    if {$failed} { check_abort "$file did not read: $message" }
    if {[ord::get_db_block] eq "NULL"} {
        check_abort "$file holds no block"
    }
    set ::check_file $file
    puts "check: read $file"
}

# ============================================================================
# Parasitics
# ============================================================================
# The routed metal is extracted with the platform's rules. CHECK_PARASITICS
# set to placement estimates wires from cell locations instead, for a
# database that is not routed yet; reports then say so.
proc load_check_parasitics {} {
    set_wire_models
    set source [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
    switch -- $source {
        extract {
            set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
            if {![file readable $rules]} { check_abort "no extraction rules at $rules" }
            set routed 0
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getWire] ne "NULL"} { incr routed }
            }
            if {$routed == 0} {
                check_abort "$::check_file has no routed wires to extract (CHECK_PARASITICS=placement estimates instead)"
            }
            extract_parasitics -for_timing -ext_model_file $rules
            set ::check_parasitics "extracted from $routed routed nets ([file tail $rules])"
            check_open_nets
        }
        placement {
            estimate_parasitics -placement
            set ::check_parasitics "estimated from placement, not extracted"
        }
        default { check_abort "CHECK_PARASITICS is $source, not extract or placement" }
    }
    puts "check: parasitics $::check_parasitics"
}

# An open net is extracted only in part, so its timing is not a
# measurement; other wiring faults are counted in the report.
proc check_open_nets {} {
    with_output_to_variable listing { check_wiring -verbose }
    set kinds [dict create]
    set open_nets {}
    set stated -1
    set listed 0
    foreach line [split $listing "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\[INFO DRT-9905\] check_wiring: ([0-9]+) faults?\.$} $line -> stated]} continue
        if {[regexp {^\[INFO LPN-0001\] check_wiring: } $line]} continue
        if {![regexp {^(\w+) (\S+) (\w+) \(} $line -> kind net layer]} {
            check_abort "unparsed wiring fault: $line"
        }
        incr listed
        dict incr kinds $kind
        if {$kind eq "Open"} { lappend open_nets $net }
    }
    if {$stated != $listed} { check_abort "check_wiring states $stated faults and lists $listed" }
    set open_nets [lsort -unique $open_nets]
    set ::check_parasitics "$::check_parasitics; wiring faults [expr {[dict size $kinds] ? $kinds : "none"}]"
    if {[llength $open_nets]} {
        check_miss "[llength $open_nets] open nets, extracted only in part: [lrange $open_nets 0 4]"
    }
}

# ============================================================================
# Verdict
# ============================================================================
set check_lines {}
set check_misses {}

proc check_line {text} {
    puts $text
    lappend ::check_lines $text
}

proc check_miss {text} {
    lappend ::check_misses $text
}

# Writes the report and ends the session, 1 on any miss
proc check_verdict {name} {
    set channel [open $::check_reports/$name.rpt w]
    puts $channel "$name on [expr {[info exists ::check_file] ? $::check_file : "no database"}]"
    if {[info exists ::check_parasitics]} { puts $channel "parasitics $::check_parasitics" }
    puts $channel ""
    puts $channel [join $::check_lines "\n"]
    puts $channel ""
    foreach miss $::check_misses {
        puts "MISS $miss"
        puts $channel "MISS $miss"
    }
    set verdict [expr {[llength $::check_misses] ? "FAIL" : "PASS"}]
    puts $channel "$name: $verdict"
    close $channel
    puts "$name: $verdict ([llength $::check_misses] misses, $::check_reports/$name.rpt)"
    exit [expr {[llength $::check_misses] ? 1 : 0}]
}

# A check that cannot measure fails at once, with its report
proc check_abort {text} {
    lappend ::check_misses "could not measure: $text"
    check_verdict $::check_name
}

# ============================================================================
# Figures
# ============================================================================
# Every figure taken from the timer, the database or a file must be a finite
# number. The timer gives INF or -INF where nothing arrives, and Tcl takes
# both, and NaN, as doubles, so string is double alone lets them through.
# A magnitude of 1e20 or more is an infinity written out: no time in ps,
# area in um2 or count of this block comes near it.
proc is_figure {value} {
    if {![string is double -strict $value]} { return 0 }
    if {[catch {expr {abs(double($value))}} size]} { return 0 }
    expr {$size < 1e20}
}

# A value as the tool wrote it, for a miss
proc shown {value} {
    if {$value eq ""} { return empty }
    return $value
}

# VALUE as a double; anything else stops the check, naming WHAT
proc figure {value what} {
    if {![is_figure $value]} {
        check_abort "$what is [shown $value], not a finite number"
    }
    expr {double($value)}
}

# PART of WHOLE in percent; a whole of zero gives INF or NaN and stops
# the check
proc percent {part whole what} {
    set part  [figure $part "$what, its part"]
    set whole [figure $whole "$what, its whole"]
    if {$whole == 0} {
        set value INF
        if {$part == 0} { set value NaN }
        if {$part < 0}  { set value -INF }
        check_abort [format "%s is %s (%g of %g), not a finite number" $what $value $part $whole]
    }
    figure [expr {100.0 * $part / $whole}] $what
}

if {$check_corner ni {ss ff}} {
    check_abort "CHECK_CORNER is $check_corner, not ss or ff"
}
if {$check_setup_failed} {
    check_abort "the cell and macro views did not load in the $check_corner session: $check_setup_message"
}
