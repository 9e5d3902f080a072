# ============================================================================
# floorplan.tcl  Notched outline, SRAM row, pins and keep-outs
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design julier_bb
read_sdc_checked $::env(FLOW_SDC)
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# Sizes in um. The die is 1.6 wide to 1 high with its northeast corner cut
# away for the converter's clock macro; the core follows it at a margin.
set target_utilization 0.54
set aspect             1.6
set notch_width_share  0.30
set notch_height_share 0.40
set core_margin        1.08
set row_height         0.270
set site_width         0.054

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Flops count at the size of their scan twins, which replace them below
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $inst] ne "NULL"} { set master [scan_twin $inst] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]

# Solve (1.6 H - 2 m)(H - 2 m) - 0.3 * 0.4 * 1.6 H^2 = core area for the die
# height H by bisection.
proc notched_core_area {height} {
    global aspect notch_width_share notch_height_share core_margin
    set width [expr {$aspect * $height}]
    expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)
          - $notch_width_share * $width * $notch_height_share * $height}
}
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[notched_core_area $middle] < $core_needed} { set low $middle } else { set high $middle }
}
# The outline was frozen with the RTL at 666 core rows, the height that 54%
# gives for the frozen netlist; the solved height is reported beside it.
set frozen_rows 666
set core_rows   [expr {int(ceil(($high - 2 * $core_margin) / $row_height))}]
puts [format "floorplan: 54%% of the cells needs %d core rows, the frozen outline has %d" $core_rows $frozen_rows]
set core_rows   $frozen_rows
set die_height  [expr {$core_rows * $row_height + 2 * $core_margin}]
set die_width   [snap [expr {$aspect * $die_height}] $site_width]
set notch_x     [snap [expr {(1 - $notch_width_share) * $die_width}] $site_width]
# The notch's south edge sits one margin above a row boundary of the core
set notch_y     [expr {2 * $core_margin + round(((1 - $notch_height_share) * $die_height - 2 * $core_margin) / $row_height) * $row_height}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height] \
    -core_area [list $core_left $core_bottom  $core_right $core_bottom  $core_right $core_notch_y \
                     $core_notch_x $core_notch_y  $core_notch_x $core_top  $core_left $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f y %.3f, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $notch_x $notch_y $cell_area $macro_area]

# ============================================================================
# SRAM row
# ============================================================================
# Five columns along the north edge, west to east: payload over channel
# estimate, the two DFT memories, then three FFT memories. Pins of a
# fakeram are on its west edge with the clock at the top, so R180 turns them
# east with the clock south, and MX keeps them west with the clock south.
# Facing pairs share one channel: A between columns 1 and 2, B between 3
# and 4, C between column 5 and the notch.
proc macros_of {master pattern} {
    set found {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set payload  [macros_of fakeram_256x64  *u_txbuf*]
set estimate [macros_of fakeram_256x64  *u_eq*]
set dft      [macros_of fakeram_256x64  *u_dft*]
set fft      [macros_of fakeram_256x128 *u_fft*]
set unique   [macros_of fakeram7_256x32 *]
foreach {role list count} [list payload $payload 1 estimate $estimate 1 dft $dft 2 fft $fft 3 unique $unique 1] {
    if {[llength $list] != $count} {
        error "floorplan: found [llength $list] $role SRAMs, expected $count"
    }
}

set column_width   16.720
set halo           2.0
set least_channel  20.0
set most_channel   24.0
set row_span       [expr {$core_notch_x - $core_left}]
set channel        [expr {min($most_channel, ($row_span - 5 * $column_width) / 3.0)}]
if {$channel < $least_channel} {
    error [format "floorplan: SRAM row needs %.1f um west of the notch, has %.1f um" \
        [expr {5 * $column_width + 3 * $least_channel}] $row_span]
}

# The row ends at the notch, so that the FFT memories sit nearest the
# FIFOs; width beyond three full channels stays free west of the row.
set row_left [expr {$core_notch_x - 5 * $column_width - 3 * $channel}]
puts [format "floorplan: SRAM channels %.2f um, row from x %.2f to %.2f um, notch at %.0f%% of the width" \
    $channel $row_left $core_notch_x [expr {100.0 * $notch_x / $die_width}]]

# The pins of a fakeram lie on M4, which the router reaches only on its
# tracks. A macro flush with the core top would put them between tracks,
# so each macro moves down to the nearest position, under one track pitch,
# that puts its first M4 pin on a track.
proc m4_pin_offset {inst flipped} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$flipped} {
                    return [expr {[$master getHeight] / double($dbu) - $centre}]
                }
                return $centre
            }
        }
    }
    error "floorplan: [$master getName] has no pin on M4"
}

proc put_macro {inst x y orientation} {
    set track_offset 0.012
    set track_pitch  0.048
    set flipped [expr {$orientation in {R180 MX}}]
    set pin_y   [expr {$y + [m4_pin_offset $inst $flipped]}]
    set steps   [expr {floor(($pin_y - $track_offset) / $track_pitch + 1e-6)}]
    set y       [expr {$y - ($pin_y - ($track_offset + $steps * $track_pitch))}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Column edges on the site grid, but abutting columns touch exactly: a
# sliver between their obstructions breaks the spacing rules
proc next_column {x gap} {
    if {$gap == 0} {
        return [expr {$x + $::column_width}]
    }
    expr {ceil(($x + $::column_width + $gap) / $::site_width - 1e-6) * $::site_width}
}
set column_x [list [expr {ceil($row_left / $site_width - 1e-6) * $site_width}]]
lappend column_x [next_column [lindex $column_x 0] $channel]
lappend column_x [next_column [lindex $column_x 1] 0]
lappend column_x [next_column [lindex $column_x 2] $channel]
lappend column_x [next_column [lindex $column_x 3] 0]
set row_y84 [expr {$core_top - 84.0}]
set row_y42 [expr {$core_top - 42.0}]
set channel_c [expr {$core_notch_x - [lindex $column_x 4] - $column_width}]
if {$row_left < $core_left || $channel_c < $least_channel} {
    error [format "floorplan: SRAM row from x %.2f leaves %.2f um before the notch" [lindex $column_x 0] $channel_c]
}

# Stacked macros keep two M4 tracks between them, since their pins and
# obstructions would otherwise meet at the shared edge
set stack_gap 0.096
put_macro [lindex $payload 0]  [lindex $column_x 0] $row_y42 R180
put_macro [lindex $estimate 0] [lindex $column_x 0] [expr {$row_y84 - $stack_gap}] R180
put_macro [lindex $dft 0]      [lindex $column_x 1] $row_y42 MX
put_macro [lindex $dft 1]      [lindex $column_x 1] [expr {$row_y84 - $stack_gap}] MX
put_macro [lindex $fft 0]      [lindex $column_x 2] $row_y84 R180
put_macro [lindex $fft 1]      [lindex $column_x 3] $row_y84 MX
put_macro [lindex $fft 2]      [lindex $column_x 4] $row_y84 R180

# Unique words, flush with the south edge, pins east into channel A
put_macro [lindex $unique 0] [expr {[lindex $column_x 0] + $column_width - 8.360}] $core_bottom R180

# ============================================================================
# Keep-outs
# ============================================================================
# The notch lies outside the die polygon; a hard blockage over its box
# keeps legalisation and repair from ever reaching it.
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# ============================================================================
# Taps
# ============================================================================
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================
# Horizontal edges take pins on M5, vertical edges on M4. Pins on the outer
# edges are pushed onto the die's box; those on the notch's inner edges are
# placed where given, because the box edge there lies outside the die.
proc spread_pins {ports layer x1 y1 x2 y2 {outer 1}} {
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {($index + 0.5) / $count}]
        set x [expr {$x1 + $share * ($x2 - $x1)}]
        set y [expr {$y1 + $share * ($y2 - $y1)}]
        if {$outer} {
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $x $y]
        }
        incr index
    }
}

proc ports_matching {args} {
    set found {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $found]
}

# AXI4-Stream on the west edge, below the SRAM row, payload to the north
set west_top [expr {$row_y84 - $halo}]
spread_pins [ports_matching s_axis_*] M4 0 $west_top 0 [expr {($west_top + $core_bottom) / 2}]
spread_pins [ports_matching m_axis_*] M4 0 [expr {($west_top + $core_bottom) / 2}] 0 $core_bottom

# Converter: receive on the notch's south inner edge around smp_clk,
# transmit on its west inner edge. Pin shapes reach 0.042 um either side of
# their centre, so the centres sit that far inside the die.
set inner_y [expr {$notch_y - 0.042}]
set inner_x [expr {$notch_x - 0.042}]
set notch_middle [expr {($notch_x + $die_width) / 2}]
place_pin -pin_name smp_clk -layer M5 -location [list $notch_middle $inner_y]
set receive [ports_matching cnv_rx_*]
set half [expr {[llength $receive] / 2}]
spread_pins [lrange $receive 0 $half-1] M5 [expr {$notch_x + 2}] $inner_y [expr {$notch_middle - 1}] $inner_y 0
spread_pins [lrange $receive $half end] M5 [expr {$notch_middle + 1}] $inner_y [expr {$die_width - 2}] $inner_y 0
spread_pins [ports_matching cnv_tx_*] M4 $inner_x [expr {$notch_y + 2}] $inner_x [expr {$die_height - 2}] 0

# South edge: ring to the west, then core_clk below the middle of the core
# domain with the test clock and controls beside it, then the scan ports
set core_middle [expr {$core_notch_x / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $core_middle 0]
spread_pins [ports_matching ring_*] M5 [expr {0.04 * $die_width}] 0 [expr {$core_middle - 6}] 0
spread_pins {core_rst_n} M5 [expr {$core_middle - 4}] 0 [expr {$core_middle - 2}] 0
spread_pins {scan_clk test_mode scan_en} M5 [expr {$core_middle + 2}] 0 [expr {$core_middle + 6}] 0
spread_pins [ports_matching scan_in* scan_out*] M5 [expr {$core_middle + 8}] 0 [expr {0.85 * $die_width}] 0
spread_pins {smp_rst_n} M5 [expr {0.88 * $die_width}] 0 [expr {0.90 * $die_width}] 0

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            error "floorplan: port [$bterm getName] has no place"
        }
    }
}

# Pins on tracks: M4 pins centred on an M4 track in y, M5 pins on an M5
# track in x, shapes inside the die. The region outside the notch's inner
# edges counts as an obstruction, so pins there stand two tracks inside.
proc pins_on_tracks {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set offset [expr {round(0.012 * $dbu)}]
    set pitch  [expr {round(0.048 * $dbu)}]
    set inset  [expr {round(0.096 * $dbu)}]
    set notch_x_dbu [expr {round($::notch_x * $dbu)}]
    set notch_y_dbu [expr {round($::notch_y * $dbu)}]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                set dx 0
                set dy 0
                if {[$layer getName] eq "M4"} {
                    set centre [expr {($y1 + $y2) / 2}]
                    set dy [expr {$offset + round(($centre - $offset) / double($pitch)) * $pitch - $centre}]
                } elseif {[$layer getName] eq "M5"} {
                    set centre [expr {($x1 + $x2) / 2}]
                    set dx [expr {$offset + round(($centre - $offset) / double($pitch)) * $pitch - $centre}]
                } else {
                    error "floorplan: port [$bterm getName] on [$layer getName]"
                }
                if {$x2 + $dx >= $notch_x_dbu && $x1 < $notch_x_dbu && $y1 >= $notch_y_dbu} {
                    set dx [expr {$notch_x_dbu - $inset - $x2}]
                }
                if {$y2 + $dy >= $notch_y_dbu && $y1 < $notch_y_dbu && $x1 >= $notch_x_dbu} {
                    set dy [expr {$notch_y_dbu - $inset - $y2}]
                }
                if {$y1 + $dy < 0} { set dy [expr {-$y1}] }
                if {$x1 + $dx < 0} { set dx [expr {-$x1}] }
                if {$dx != 0 || $dy != 0} {
                    odb::dbBox_destroy $box
                    odb::dbBox_create $bpin $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
                }
            }
        }
    }
}
pins_on_tracks

# ============================================================================
# Scan flops
# ============================================================================
swap_scan_flops

save_stage floorplan
