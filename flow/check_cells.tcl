# ============================================================================
# check_cells.tcl  SLVT share and utilization over the notched core
# ============================================================================

set check_name check_cells
source $::env(FLOW_SCRIPTS)/check_database.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set slvt_limit         32.0
set target_utilization $::env(FLOW_UTILIZATION_TARGET)
set utilization_margin $::env(FLOW_UTILIZATION_MARGIN)

load_check_database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

# ============================================================================
# Cells by flavour
# ============================================================================
# Taps, fillers and decaps carry no logic and are left out of the share,
# which makes it the larger.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set flavours   [dict create R 0 L 0 SL 0]
set physical   0
set macros     0
set cell_area  0.0
set macro_area 0.0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[$master getType] in $physical_types} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $unknown]} { check_abort "cells of no known flavour: [lrange $unknown 0 4]" }
set cells [tcl::mathop::+ {*}[dict values $flavours]]

# A database without logic cells gives a share of 0 in 0, which stops here
set slvt_share [percent [dict get $flavours SL] $cells "SLVT share of logic cells"]
check_line [format "%-24s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
    check_line [format "%-24s %8d %7.2f%%" $label [dict get $flavours $flavour] \
        [percent [dict get $flavours $flavour] $cells "$label share of logic cells"]]
}
check_line [format "%-24s %8d" "logic cells" $cells]
check_line [format "%-24s %8d" "taps, fillers, decaps" $physical]
check_line [format "%-24s %8d" "SRAMs" $macros]
if {$slvt_share > $slvt_limit} {
    check_miss [format "SLVT share %.2f%% of %d cells over %.0f%%" $slvt_share $cells $slvt_limit]
}

# ============================================================================
# Notched core
# ============================================================================
# The core keeps the die's notch at the same size, one margin further in,
# so the die's box less its polygon is taken off the core's box.
proc polygon_area {points} {
    set area 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x1 y1
        lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
        set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
    }
    expr {abs($area) / 2.0 / ($::dbu * $::dbu)}
}
set die_points [[$block getDieAreaPolygon] getPoints]
set die_box    [$block getDieArea]
set core_box   [$block getCoreArea]
set notch_area [expr {[$die_box dx] * double([$die_box dy]) / ($dbu * $dbu) - [polygon_area $die_points]}]
set core_area  [expr {[$core_box dx] * double([$core_box dy]) / ($dbu * $dbu) - $notch_area}]
if {[llength $die_points] != 6 || $notch_area <= 0} {
    check_abort "die polygon of [llength $die_points] corners leaves no notch"
}
if {[figure $core_area "notched core area in um2"] <= 0} {
    check_abort [format "the notched core holds %.1f um2" $core_area]
}

# ============================================================================
# Utilization
# ============================================================================
# At the start the core holds the synthesized netlist with every flop at
# the size of its scan twin, as the floorplan sized it. The routed figure
# adds the clock tree and every repair.
set netlist $::env(FLOW_NETLIST)
if {![file readable $netlist]} { check_abort "no synthesized netlist at $netlist" }
set channel [open $netlist]
set start_area  0.0
set start_cells 0
set start_found 0
set statements  0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\);\s*$} $line]} { incr statements }
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> type name]} continue
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} { check_abort "netlist cell $type of $name has no LEF master" }
    if {[regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $type -> base flavour] && [dict exists $scan_twins $base]} {
        set exempt 0
        foreach pattern $scan_exempt {
            if {[string match $pattern $name]} { set exempt 1 }
        }
        if {!$exempt} { set master [[ord::get_db] findMaster [dict get $scan_twins $base]$flavour] }
    }
    set start_area [expr {$start_area + [master_area $master]}]
    incr start_cells
    if {[$block findInst $name] ne "NULL"} { incr start_found }
}
close $channel
if {$start_cells == 0} { check_abort "no cell instances read from $netlist" }

# Each cell statement ends on a line of its own, so a statement that the
# pattern above does not read is counted here
if {$statements != $start_cells} {
    check_abort "$netlist closes $statements cell statements and $start_cells were read"
}

set start_share  [percent $start_area $core_area "starting utilization"]
set routed_share [percent [expr {$cell_area + $macro_area}] $core_area "utilization of this database"]
check_line ""
check_line [format "%-24s %12s %12s %10s" utilization "cells um2" "core um2" share]
check_line [format "%-24s %12.1f %12.1f %9.2f%%" "start (synthesis)" $start_area $core_area $start_share]
check_line [format "%-24s %12.1f %12.1f %9.2f%%" "this database" [expr {$cell_area + $macro_area}] $core_area $routed_share]
check_line [format "%-24s %12.1f %12s" "notch taken off" $notch_area ""]
check_line [format "%-24s %12d %12s" "netlist cells" $start_cells [file tail $netlist]]
check_line [format "%-24s %12d %11.1f%%" "of these in database" $start_found \
    [percent $start_found $start_cells "netlist cells found in the database"]]
# A netlist of another run would give another start, so nine in ten of
# its cells must still be found by name.
if {$start_found < 0.9 * $start_cells} {
    check_miss "only $start_found of $start_cells cells of $netlist are in this database"
}
if {abs($start_share - $target_utilization) > $utilization_margin} {
    check_miss [format "starting utilization %.2f%% is not %.0f%% within %.1f points" $start_share $target_utilization $utilization_margin]
}
if {$routed_share < $start_share} {
    check_miss [format "this database fills %.2f%% of the core, less than the %.2f%% it started with" $routed_share $start_share]
}

check_line ""
check_line [format "limits: SLVT at most %.0f%% of logic cells, starting utilization %.0f%% within %.1f points" \
    $slvt_limit $target_utilization $utilization_margin]
check_verdict $check_name
