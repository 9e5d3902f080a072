# ============================================================================
# checks.tcl  Constraint, macro and supply checks that stop a stage
# ============================================================================

# Each check raises an error, so the stage and its make target fail.

# ============================================================================
# Constraints
# ============================================================================
# While the SDC is read, every object query is run once for each of its
# patterns, and a pattern that finds nothing is recorded. Queries with
# -quiet are left alone, since they may find nothing by intent.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc checked_query {command args} {
    set found [uplevel 1 [list ::builtin_$command {*}$args]]
    if {"-quiet" in $args || "-of_objects" in $args} { return $found }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::builtin_$command -quiet {*}$options $pattern]]] == 0} {
            lappend ::sdc_unmatched "$command $pattern"
        }
    }
    return $found
}

# The grade's file, which sets the core_clk period, is read first.
proc read_sdc_checked {file} {
    if {![info exists ::env(FLOW_GRADE_SDC)] || ![file readable $::env(FLOW_GRADE_SDC)]} {
        error "checks: no grade constraints to read before $file (FLOW_GRADE_SDC)"
    }
    set ::sdc_unmatched {}
    foreach command $::sdc_queries {
        rename ::$command ::builtin_$command
        proc ::$command {args} "uplevel 1 \[list checked_query $command {*}\$args\]"
    }
    set failed [catch {
        read_sdc $::env(FLOW_GRADE_SDC)
        read_sdc $file
    } message]
    foreach command $::sdc_queries {
        rename ::$command {}
        rename ::builtin_$command ::$command
    }
    if {$failed} {
        error "checks: $file did not read: $message"
    }
    if {[llength $::sdc_unmatched] > 0} {
        error "checks: $file names objects that do not exist: [join [lsort -unique $::sdc_unmatched] {, }]"
    }
    puts "checks: every object that $file names exists"
}

# Every data pin and output port is timed
proc check_constrained {label} {
    set report $::env(FLOW_BUILD)/reports/${label}_unconstrained.rpt

    # Timing is brought up to date first, so that the library warnings it
    # raises go to the log and not into the report
    find_timing_paths -path_delay max -group_path_count 1
    check_setup -unconstrained_endpoints -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "checks: $label has unconstrained endpoints (reports/${label}_unconstrained.rpt):\n[join [lrange [split $text \n] 0 10] \n]"
    }
    puts "checks: $label has no unconstrained endpoint"
}

# ============================================================================
# Macros
# ============================================================================
# Each macro is placed and fixed, lies inside the core and outside every
# placement blockage (the notch), sits on the manufacturing grid and
# overlaps no other macro.
proc check_macros {} {
    set block  [ord::get_db_block]
    set grid   [[[ord::get_db] getTech] getManufacturingGrid]
    set core   [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] == 0} {
        error "checks: the design holds no macro"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name at ($x, $y) is off the $grid-unit grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
                [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                lappend faults "$name overlaps the placement blockage at ([$area xMin], [$area yMin])"
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "checks: illegal macros: [join $faults {; }]"
    }
    puts "checks: [llength $macros] macros fixed, on grid, inside the core and apart"
}

# ============================================================================
# Supplies
# ============================================================================
# Every supply pin of every instance is on a supply net of its own kind,
# and each supply net is one connected grid.
proc check_supplies {} {
    set block  [ord::get_db_block]
    set faults {}
    set pins   0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "checks: [llength $faults] supply pins off their nets: [join [lrange $faults 0 9] {; }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "checks: $pins supply pins on their nets, VDD and VSS grids connected"
}
