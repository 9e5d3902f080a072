# ============================================================================
# synth.tcl  Synthesis of julier_bb for the layout flow
# ============================================================================
# Run as: gatesyn tools/synth.tcl, from the project root, with the
# environment set by tools/tools.mk.

set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================
# Slow corner only. RVT comes first and sets the flops' flavour and the
# time unit (ps). LVT is mixed in for speed; SLVT is kept for the clock
# tree, because the specification caps it at 32% of the cells.
set release {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach flavour {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_[dict get $release $group].lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Cells
# ============================================================================
# Flops with a Q output have no scan twin in the library, so only the QN
# flops that the scan swap turns into SDFH and SDFL are allowed.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Scan flops are placed by the scan swap after the floorplan
set_dont_use {SDF*}

# Latches only where the RTL instantiates them (clock gates)
set_dont_use {DHLx* DLLx*}

# Weak and narrow cells, as the platform bars them
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ============================================================================
# Settings
# ============================================================================
set_thread_count $env(SYNTH_THREADS)

# Registers keep their RTL names and polarity, so that equivalence and the
# register checks pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================
read_rtl -top julier_bb {*}$env(SYNTH_FILES)
link_design julier_bb

# Clock gates and clock muxes stay as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The grade's file sets the core_clk period that the constraints derive
# their figures from. It is sourced into the script, because a file of
# read_sdc sets no variable beyond itself.
if {![info exists env(FLOW_GRADE_SDC)] || ![file readable $env(FLOW_GRADE_SDC)]} {
    error "synth: no grade constraints to read before $env(SYNTH_SDC) (FLOW_GRADE_SDC)"
}
source $env(FLOW_GRADE_SDC)
if {![info exists ::core_clk_period]} {
    error "synth: $env(FLOW_GRADE_SDC) sets no core_clk_period"
}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# A command that fails in a file of read_sdc only warns, so the clock that
# it must have made is checked here
set core_clock [get_clocks core_clk]
if {[llength $core_clock] != 1 || abs([get_property $core_clock period] - $::core_clk_period) > 0.001} {
    error "synth: $env(SYNTH_SDC) did not create core_clk with the grade's period of $::core_clk_period ps"
}

# ============================================================================
# Synthesis
# ============================================================================
synthesize -effort medium -stages $env(SYNTH_STAGES)
report_results
report_cell_usage > $env(SYNTH_REPORTS)/cell_usage.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 5 > $env(SYNTH_REPORTS)/checks.rpt
write_netlist -flat $env(SYNTH_NETLIST)
