# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

# ASAP7 scan flops (SDFH rising, SDFL falling) have only QN, as the plain
# flops that synthesis is limited to, so the swap keeps every connection.
# First stages of synchronizers and the clock controllers' flops stay plain.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_exempt {*sync_stage1* u_occ_*}

# The scan master that replaces an instance, or NULL where it stays
proc scan_twin {inst} {
    global scan_twins scan_exempt
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} { return NULL }
    if {![dict exists $scan_twins $base]} { return NULL }
    foreach pattern $scan_exempt {
        if {[string match $pattern [$inst getName]]} { return NULL }
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no master [dict get $scan_twins $base]$flavour"
    }
    return $twin
}

proc swap_scan_flops {} {
    set block       [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped     0
    foreach inst [$block getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq "NULL"} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped to scan twins"
}
