# ============================================================================
# scan_stitch.tcl  Scan chains by domain and placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set chain_max  600
set band       5.0
set chains     [scan_chain_count $::env(FLOW_PACKAGE)]

# ============================================================================
# Flops by domain
# ============================================================================
set domains [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [scan_domain $inst]
    if {$domain eq "none"} {
        error "scan_stitch: [$inst getName] reaches no single functional clock"
    }
    dict lappend domains $domain $inst
}

# ============================================================================
# Chains per domain
# ============================================================================
# Each domain gets the chains that its flops need at 600 a chain, and the
# rest go one at a time to the domain with the longest chains.
set share [dict create]
set needed 0
dict for {domain flops} $domains {
    set count [expr {int(ceil([llength $flops] / double($chain_max)))}]
    dict set share $domain $count
    incr needed $count
}
set counts {}
dict for {domain flops} $domains {
    lappend counts "$domain [llength $flops] flops, [dict get $share $domain] chains"
}
if {$needed > $chains} {
    error "scan_stitch: $needed chains needed at $chain_max flops ([join $counts {; }]), SCAN_CHAINS is $chains"
}
for {set spare [expr {$chains - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach domain [lsort [dict keys $domains]] {
        set length [expr {[llength [dict get $domains $domain]] / double([dict get $share $domain])}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr share $longest
}

# ============================================================================
# Order by location
# ============================================================================
# A domain is cut into vertical strips, one a chain, of equal flop count.
# Within a strip the chain runs in 5 um bands from south to north, turning
# at each band so that neighbours follow each other.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc snake_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int(floor($y / $::band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set chain_index 0
set record {}
foreach domain [lsort [dict keys $domains]] {
    set flops [dict get $domains $domain]
    set count [dict get $share $domain]
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [location $inst] 0] $inst]
    }
    set by_x [lsort -real -index 0 $by_x]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set members {}
        foreach item [lrange $by_x $first $last] { lappend members [lindex $item 1] }
        set ordered [snake_order $members]

        set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: no port pair for chain $chain_index"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $net
        }
        foreach inst $ordered {
            connect_pin [$inst findITerm SI] $net
            set net [output_net $inst]
        }

        # The output port leaves its tie cell for the chain's last flop
        if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
        $scan_out connect $net

        lappend record [format "%-3d %-16s %4d  %s .. %s" $chain_index $domain [llength $ordered] \
            [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
        incr chain_index
    }
}

# ============================================================================
# Left-over ties
# ============================================================================
# The scan outputs were tied low until now; ties and buffers that drive
# nothing any more are removed.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

set report [open $::env(FLOW_BUILD)/reports/scan_chains.rpt w]
puts $report [join $record "\n"]
close $report
puts "scan_stitch: $chain_index chains over [dict size $domains] domains"
foreach line $record { puts "  $line" }
