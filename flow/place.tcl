# ============================================================================
# place.tcl  Global placement, scan stitching and placed-stage repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage pdn

set reports $::env(FLOW_BUILD)/reports

# Macros as the floorplan left them
check_macros

# ============================================================================
# Global placement
# ============================================================================
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
report_wns > $reports/place_global_wns.rpt

# ============================================================================
# Clock controllers
# ============================================================================
# Global placement draws each controller toward the scan_clk port on the
# south edge, which left the sample clock running some 190 um from its port
# to its controller and back into its domain. Every cell of a controller is
# moved inside the core beside its own clock port, so that the tree starts
# there; legalization finds their rows.
set controller_inset 2.0
set core_margin      1.08

proc move_to_port {prefix port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core  [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inset [expr {round($::controller_inset * $dbu)}]

    # A port on the outer south edge lies below the core, one on the
    # notch's south inner edge lies above the core's notch boundary.
    if {$y < [$core yMin]} {
        set y [expr {[$core yMin] + $inset}]
    } else {
        set y [expr {$y - round($::core_margin * $dbu) - $inset}]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "$prefix.*" [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "place: %d cells of %s moved to (%.1f, %.1f) um beside %s" \
        $moved $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $port]
}
move_to_port u_occ_core core_clk
move_to_port u_occ_smp  smp_clk

# ============================================================================
# Port registers
# ============================================================================
# The port budgets leave one register and one wire inside the block, and
# global placement had drawn the AXI4-Stream registers up to 160 um from
# their pins, toward the SRAMs. The register at the inner end of each
# port's worst path moves beside the pin (at the mean of its pins if it
# serves several). A register that both takes an input port's path and
# drives an output port (a handshake's ready or a held output) stays where
# placement put it, between the two.
proc pin_centre {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_port_registers {patterns} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set inset  [expr {round($::controller_inset * [$block getDbUnitsPerMicron])}]
    set margin [expr {round($::core_margin * [$block getDbUnitsPerMicron])}]
    set notch  [[lindex [$block getBlockages] 0] getBBox]
    set places [dict create]
    set sides  [dict create]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths -path_delay max $side $port -group_path_count 1] 0]
        if {$path eq ""} continue
        set points [get_property $path points]
        set pin [get_property [lindex $points [expr {$side eq "-from" ? "end" : 0}]] pin]
        if {[get_property $pin is_port]} continue
        lassign [pin_centre $name] x y

        # Onto the core, the inset inside its edge, and out of the notch
        # by the shorter way
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
        set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
        set limit_x [expr {[$notch xMin] - $margin - $inset}]
        set limit_y [expr {[$notch yMin] - $margin - $inset}]
        if {$x > $limit_x && $y > $limit_y} {
            if {$x - $limit_x < $y - $limit_y} { set x $limit_x } else { set y $limit_y }
        }
        set register [get_name [get_cells -of_objects $pin]]
        dict lappend places $register [list $x $y]
        dict set sides $register $side 1
    }

    # Registers on both sides of the block's ports stay
    set kept 0
    foreach register [dict keys $places] {
        set cell [get_cells $register]
        if {![dict exists $sides $register -to]} {
            set outputs [find_timing_paths -path_delay max -from [get_pins -of_objects $cell -filter "direction == output"] \
                -to [get_ports $patterns -filter "direction == output"] -group_path_count 1]
            if {$outputs ne ""} { dict set sides $register -to 1 }
        }
        if {![dict exists $sides $register -from]} {
            set inputs [find_timing_paths -path_delay max -from [get_ports $patterns -filter "direction == input"] \
                -to [get_pins -of_objects $cell -filter "direction == input"] -group_path_count 1]
            if {$inputs ne ""} { dict set sides $register -from 1 }
        }
        if {[dict size [dict get $sides $register]] > 1} {
            dict unset places $register
            incr kept
        }
    }

    dict for {register spots} $places {
        set sum_x 0
        set sum_y 0
        foreach spot $spots {
            incr sum_x [lindex $spot 0]
            incr sum_y [lindex $spot 1]
        }
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
        }
        if {$inst eq "NULL"} {
            error "place: no instance $register"
        }
        $inst setLocation [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]
    }
    puts "place: [dict size $places] port registers moved beside their pins, $kept on both sides kept"
}
estimate_parasitics -placement
move_port_registers {s_axis_* m_axis_* cnv_*}

# ============================================================================
# Scan chains
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
write_db $::build_dir/place_global.odb

# ============================================================================
# Electrical repair
# ============================================================================
# The margins keep nets that only just meet their limits on estimated wires
# from breaking them once routed.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# Each tie cell that synthesis used gets one copy near every load
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> level]} { dict set tie_masters $master [expr {$level eq "HI" ? "H" : "L"}] }
}
dict for {master pin} $tie_masters {
    repair_tie_fanout -separation 1 $master/$pin
}
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================
# Setup only: hold waits for the clock tree, which moves every arrival.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# ============================================================================
# Checks
# ============================================================================
check_placement -verbose
check_macros
check_supplies
check_constrained place

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
check_setup -verbose > $reports/place_check_setup.rpt
write_timing_reports place

save_stage place
