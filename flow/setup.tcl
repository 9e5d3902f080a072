# ============================================================================
# setup.tcl  Libraries, corners and wire models for julier_bb
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ============================================================================
# Technology and cells
# ============================================================================
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}

# ============================================================================
# Corners
# ============================================================================
# ss sets up and ff holds. The SRAMs have a single view, used at both.
define_corners ss ff

# Library releases; a later fast-corner copy of SIMPLE stays unread
set release {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
proc corner_libraries {tag} {
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend files [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_[dict get $::release $group].lib*]
        }
    }
    foreach macro $::macros {
        lappend files $::lib_dir/$macro.lib
    }
    return $files
}
foreach {corner tag} {ss SS ff FF} {
    foreach file [corner_libraries $tag] {
        read_liberty -corner $corner $file
    }
}

# ============================================================================
# Cell choice
# ============================================================================
# Repair keeps to the flavours that synthesis used. SLVT is left to the
# clock tree, whose buffers are named in cts.tcl.
set_dont_use {*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DHLx* DLLx*}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
proc allow_clock_buffers {} {
    unset_dont_use $::clock_buffers
}

# ============================================================================
# Wire models
# ============================================================================
proc set_wire_models {} {
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the
    # grid's drop analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

    # The clock runs on M5 and above, not on the platform's average layer
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Stage databases
# ============================================================================
set build_dir $::env(FLOW_BUILD)

proc save_stage {name} {
    write_db      $::build_dir/$name.odb
    write_def     $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_sdc_checked $::env(FLOW_SDC)
    set_wire_models
}

# ============================================================================
# Sign-off modes
# ============================================================================
# After the clock tree each sign-off mode is loaded as a mode of its own,
# with its own case analysis, at both corners: func on the corners' own
# scenes (ss, ff), the others on scenes named MODE_ss and MODE_ff. Repair
# and reports then see every mode as sign-off times it. The flow's merged
# constraints, with test_mode free, would pair a launch through one branch
# of a clock controller with a capture through the other, about 55 ps of
# skew that no mode has.
set mode_scenes {func {ss ff} capture {capture_ss capture_ff} shift {shift_ss shift_ff}}

# Sign-off reads one corner a session, so the mode constraints ask for a
# clock's mean arrival without naming a corner. With both corners loaded
# the slow scene of the mode being read is named for them: it bounds the
# reset paths, which are longest there.
proc name_slow_scene {call code result operation} {
    if {[lindex $call end] ne "/opt/signoff/sdc.tcl"} return
    catch {rename ::any_scene_mean_arrival {}}
    rename ::mean_clock_arrival ::any_scene_mean_arrival
    proc ::mean_clock_arrival {clock {corner ""}} {
        if {$corner eq ""} { set corner $::slow_scene }
        ::any_scene_mean_arrival $clock $corner
    }
}

proc load_modes {} {
    set constraints [file dirname $::env(FLOW_SDC)]
    trace add execution source leave name_slow_scene
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        if {$mode ne "func"} {
            lassign $scenes slow fast
            define_scene $slow -mode $mode -liberty [corner_libraries SS]
            define_scene $fast -mode $mode -liberty [corner_libraries FF]
        }
        set ::slow_scene [lindex $scenes 0]
        read_sdc_checked $constraints/$mode.sdc
    }
    trace remove execution source leave name_slow_scene
    set_mode func
}

source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
