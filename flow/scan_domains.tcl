# ============================================================================
# scan_domains.tcl  Clock domain of a flop, traced to the clock ports
# ============================================================================

# A flop's domain is the functional clock port that its clock pin reaches,
# going back through buffers, inverters, clock gates (their clock input) and
# the clock muxes' gates. scan_clk reaches every domain and does not count.
set functional_clocks {core_clk smp_clk ring_clk}

# Sources are kept by net, because every flop of a domain walks the same
# clock nets, each with thousands of loads.
set clock_source_cache [dict create]

proc clock_sources {net {depth 0}} {
    if {$net eq "NULL" || $depth > 40} { return {} }
    set key [$net getName]
    if {[dict exists $::clock_source_cache $key]} { return [dict get $::clock_source_cache $key] }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match {*DFF*} $master] || [string match {SDF*} $master]} continue
        if {[string match {ICG*} $master]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend inputs $input }
            }
        }
        foreach input $inputs {
            lappend found {*}[clock_sources [$input getNet] [expr {$depth + 1}]]
        }
    }
    set found [lsort -unique $found]
    dict set ::clock_source_cache $key $found
    return $found
}

# Domain key: the functional clock and the active edge, such as core_clk/rise
proc scan_domain {inst} {
    global functional_clocks
    set sources [clock_sources [[$inst findITerm CLK] getNet]]
    set clocks {}
    foreach source $sources {
        if {$source in $functional_clocks} { lappend clocks $source }
    }
    if {[llength $clocks] != 1} {
        return "none"
    }
    set edge [expr {[string match {SDFL*} [[$inst getMaster] getName]] ? "fall" : "rise"}]
    return "[lindex $clocks 0]/$edge"
}

proc is_scan_flop {inst} {
    string match {SDF[HL]x*} [[$inst getMaster] getName]
}

proc scan_chain_count {package_file} {
    set channel [open $package_file]
    set text [read $channel]
    close $channel
    if {![regexp {localparam\s+int\s+SCAN_CHAINS\s*=\s*([0-9]+)\s*;} $text -> count]} {
        error "no SCAN_CHAINS in $package_file"
    }
    return $count
}
