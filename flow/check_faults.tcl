# ============================================================================
# check_faults.tcl  Faulty database, constraint and report copies for the checks
# ============================================================================

# CHECK_FAULT names the fault, CHECK_FAULT_FROM the database it starts
# from and CHECK_FAULT_TO the copy written (.odb or .def), or the folder of
# a faulty copy of the mode constraints.

# ============================================================================
# Session report with a slack of INF
# ============================================================================
# A copy of one session's worst-path report whose first summary row gives
# its slack as INF; the join of the sessions' reports reads it as text.
if {$::env(CHECK_FAULT) eq "paths_inf"} {
    set channel [open $::env(CHECK_FAULT_FROM)]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![regsub {^(\S+\s+\S+\s+\S+\s+\S+\s+)\S+} [lindex $lines 5] {\1INF} row]} {
        error "check_faults: no summary row in $::env(CHECK_FAULT_FROM)"
    }
    file mkdir [file dirname $::env(CHECK_FAULT_TO)]
    set channel [open $::env(CHECK_FAULT_TO) w]
    puts -nonewline $channel [join [lreplace $lines 5 5 $row] "\n"]
    close $channel
    puts "check_faults: $row"
    exit 0
}

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/scan_domains.tcl

read_db $::env(CHECK_FAULT_FROM)
set block [ord::get_db_block]
set db    [ord::get_db]
set fault $::env(CHECK_FAULT)

# A copy of the constraints of MODES in CHECK_FAULT_TO, each with
# LINES added at its end
proc constraints_copy {modes lines} {
    set folder $::env(CHECK_FAULT_TO)
    file mkdir $folder
    foreach mode $modes {
        file copy -force [file dirname $::env(FLOW_SDC)]/$mode.sdc $folder/$mode.sdc
        set channel [open $folder/$mode.sdc a]
        puts $channel ""
        puts $channel "# Fault for the project's checks"
        puts $channel [join $lines "\n"]
        close $channel
    }
    puts "check_faults: [join $lines {; }] in $folder"
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# First register of the core domain by name, as a fixed choice
proc core_register {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[is_scan_flop $inst] && [string match u_fft.* [$inst getName]]} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "check_faults: no core register found" }
    $::block findInst [lindex [lsort $names] 0]
}

switch -- $fault {
    chain {
        # ====================================================================
        # Chain over 600 flops
        # ====================================================================
        # The head of chain 1 moves to the tail of chain 0 until chain 0
        # holds 601 flops; both stay in one domain.
        # The next scan flop or the scan output, across repair buffers
        proc chain_next {net chain} {
            set front [list $net]
            for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
                set next_front {}
                foreach net $front {
                    if {[$::block findBTerm "scan_out\[$chain\]"] in [$net getBTerms]} { return port }
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return $inst }
                        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                            foreach output [$inst getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_front [$output getNet] }
                            }
                        }
                    }
                }
                set front $next_front
            }
            error "check_faults: chain $chain breaks"
        }
        proc chain_flops {chain} {
            set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
            set flops {}
            while {[set next [chain_next $net $chain]] ne "port"} {
                lappend flops $next
                set net [[$next findITerm QN] getNet]
            }
            return $flops
        }
        set first  [chain_flops 0]
        set second [chain_flops 1]
        set moved  [expr {601 - [llength $first]}]
        set chains [list [concat $first [lrange $second 0 [expr {$moved - 1}]]] [lrange $second $moved end]]
        foreach chain {0 1} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach inst [lindex $chains $chain] {
                connect_pin [$inst findITerm SI] $net
                set net [[$inst findITerm QN] getNet]
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            $scan_out disconnect
            $scan_out connect $net
        }
        puts "check_faults: chain 0 holds [llength [lindex $chains 0]] flops, chain 1 [llength [lindex $chains 1]]"
    }
    sync_scanned {
        # ====================================================================
        # Scanned synchronizer first stage
        # ====================================================================
        # One first stage takes its scan twin, as scan_swap.tcl would give a
        # flop that it does not exempt; its scan pins stay open.
        source $::env(FLOW_SCRIPTS)/scan_swap.tcl
        set names {}
        foreach inst [$block getInsts] {
            if {![string match *sync_stage1* [$inst getName]]} continue
            if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]} continue
            if {[dict exists $scan_twins $base]} { lappend names [$inst getName] }
        }
        if {![llength $names]} { error "check_faults: no first stage has a scan twin" }
        set inst [$block findInst [lindex [lsort $names] 0]]
        regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour
        set name [$inst getName]
        set location [$inst getLocation]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$flavour] $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
        puts "check_faults: $name is a scan flop"
    }
    slvt {
        # ====================================================================
        # SLVT over 32%
        # ====================================================================
        # Two logic cells in five take their SLVT twin, which has the same
        # footprint and pins.
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[incr index] % 5 >= 2} continue
            set twin [$db findMaster ${base}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "check_faults: $swapped cells swapped to SLVT"
    }
    clock_delay {
        # ====================================================================
        # Delayed leaf
        # ====================================================================
        # Eight small buffers stand between one register and its leaf net.
        set flop [core_register]
        set clock_pin [$flop findITerm CLK]
        set net [$clock_pin getNet]
        lassign [$flop getLocation] x y
        set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
        for {set stage 0} {$stage < 8} {incr stage} {
            set buffer [odb::dbInst_create $block $buffer_master fault_clock_delay_$stage]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block fault_clock_delay_net_$stage]
            [$buffer findITerm Y] connect $net
        }
        connect_pin $clock_pin $net
        puts "check_faults: [$flop getName] clocked through 8 buffers"
    }
    clock_open {
        # ====================================================================
        # Register off the tree
        # ====================================================================
        set flop [core_register]
        [$flop findITerm CLK] disconnect
        puts "check_faults: [$flop getName] has no clock"
    }
    clock_edge {
        # ====================================================================
        # Leaf clock passing one edge
        # ====================================================================
        # Case analysis lets only the falling edge through the leaf buffer
        # of one register, so core_clk still reaches its sinks but no rising
        # edge arrives there: their rise arrival is -INF.
        set flop [core_register]
        set leaf {}
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaf "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        if {[llength $leaf] != 1} { error "check_faults: no single driver of the clock of [$flop getName]" }
        constraints_copy func [list "set_case_analysis falling \[get_pins {$leaf}\]"]
        exit 0
    }
    setup_lost {
        # ====================================================================
        # Register without a setup check
        # ====================================================================
        # A false path to one register's data input takes its setup check
        # away, so its setup slack is INF while data still arrives.
        set flop [core_register]
        constraints_copy capture [list "set_false_path -setup -to \[get_pins {[$flop getName]/D}\]"]
        exit 0
    }
    no_cells {
        # ====================================================================
        # No logic cells
        # ====================================================================
        # Every standard cell is taken out and the SRAMs stay, so the
        # share of SLVT is 0 of 0 cells.
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            odb::dbInst_destroy $inst
            incr removed
        }
        puts "check_faults: $removed cells taken out"
    }
    no_die {
        # ====================================================================
        # DEF without a die area
        # ====================================================================
        # The DIEAREA statement is left out of the written DEF, which the
        # reader takes as a die of zero size.
        if {[file extension $::env(CHECK_FAULT_TO)] ne ".def"} { error "check_faults: no_die writes a DEF" }
    }
    default {
        error "check_faults: unknown fault $fault"
    }
}

file mkdir [file dirname $::env(CHECK_FAULT_TO)]
if {[file extension $::env(CHECK_FAULT_TO)] eq ".def"} {
    write_def $::env(CHECK_FAULT_TO)
} else {
    write_db $::env(CHECK_FAULT_TO)
}

if {$fault eq "no_die"} {
    set channel [open $::env(CHECK_FAULT_TO)]
    set text [read $channel]
    close $channel
    if {![regsub -line {^DIEAREA .*\n} $text "" text]} { error "check_faults: no DIEAREA in $::env(CHECK_FAULT_TO)" }
    set channel [open $::env(CHECK_FAULT_TO) w]
    puts -nonewline $channel $text
    close $channel
    puts "check_faults: DIEAREA left out of $::env(CHECK_FAULT_TO)"
}
