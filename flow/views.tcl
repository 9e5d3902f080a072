# ============================================================================
# views.tcl  Abstract, supply netlist and parasitics of the block
# ============================================================================

set views_build $::env(VIEWS_BUILD)
set views_work  $::env(VIEWS_WORK)
set fillers     {}
foreach flavour {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ============================================================================
# Abstract
# ============================================================================
# Every layer in use is blocked over the whole bounding box, as in the
# platform's SRAM abstracts. The supply pins are redrawn by views_lef.py.
write_abstract_lef -bloat_occupied_layers $views_work/julier_bb.raw.lef

# Outline, from which views_lef.py finds each pin's edge
set channel [open $views_work/outline.txt w]
puts $channel "# die outline points (um)"
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    puts $channel "[microns $x] [microns $y]"
}
close $channel

# ============================================================================
# Supply pins under the bumps
# ============================================================================
# Each bump's pins are the parts of its net's M8 and M9 straps that lie
# under its pad.
set bumps {}
set channel [open $::env(VIEWS_BUMPS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![regexp {^(VDD|VSS) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> net x y pad]} {
        error "views: unparsed bump line: $line"
    }
    lappend bumps [list $net $x $y $pad]
}
close $channel
if {![llength $bumps]} { error "views: no bumps in $::env(VIEWS_BUMPS)" }

proc strap_boxes {net_name layer} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "views: no net $net_name" }
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set straps [dict create]
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        dict set straps $net $layer [strap_boxes $net $layer]
    }
}

set channel [open $views_work/supply_pins.txt w]
puts $channel "# net bump layer x0 y0 x1 y1 (um)"
set counts [dict create]
set index 0
foreach bump $bumps {
    incr index
    lassign $bump net x y pad
    set half [expr {$pad / 2.0 * $dbu}]
    set px0 [expr {round($x * $dbu - $half)}]
    set py0 [expr {round($y * $dbu - $half)}]
    set px1 [expr {round($x * $dbu + $half)}]
    set py1 [expr {round($y * $dbu + $half)}]
    foreach layer {M8 M9} {
        set found 0
        foreach box [dict get $straps $net $layer] {
            lassign $box x0 y0 x1 y1
            set x0 [expr {max($x0, $px0)}]
            set y0 [expr {max($y0, $py0)}]
            set x1 [expr {min($x1, $px1)}]
            set y1 [expr {min($y1, $py1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            puts $channel "$net $index $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
            incr found
        }
        if {!$found} { error "views: the $net bump at $x $y covers no $layer strap of its net" }
        dict incr counts "$net $layer" $found
    }
}
close $channel
puts "views: [llength $bumps] bumps, supply pin shapes $counts"

# ============================================================================
# Netlist with supplies
# ============================================================================
# Fillers are left out, as in the netlist without supplies
write_verilog -include_pwr_gnd -remove_cells $fillers $views_build/julier_bb.pg.v

# ============================================================================
# Parasitics
# ============================================================================
# The platform's rules hold one model, so one file serves every corner.
# Couplings are kept as extracted; the checks' extraction grounds them,
# with the same total on each net.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_build/julier_bb.spef
