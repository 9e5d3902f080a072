# ============================================================================
# julier_bb_eco.toml  Sign-off of the release 1.1 functional ECO
# ============================================================================

include = ["signoff/julier_bb.limits.toml", "signoff/power_sources.toml", "signoff/crossings.toml"]
design  = "$design"

# The patched copy's design description sets the grade's define; the
# 1.25 GHz grade has its own (-D design=eco/design_1250.json -D grade=1250)
[vars]
design = "eco/design_1125.json"
grade  = "1125"

# ============================================================================
# Files
# ============================================================================
# synth is the patched RTL resynthesized by the flow's own step, so that
# equiv proves the ECO's netlist against it
[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ============================================================================
# Frozen base
# ============================================================================
[frozen]
start  = "build/flow/final.def"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = [
    "u_slot.rx_count[0]",       # 1, the count after the slot's first question
    "u_slot.fft_rx_pilot",      # 1, the first question is the pilot
    "u_slot.fft_rx_go",         # 1, the pilot always goes on
    "u_slot.eq_pilot_pending",  # 1, the pilot's weights are awaited
    "u_slot.rx_drop_seen[0]",   # the pilot adds no drop to the count
    "u_slot.rx_drop_seen[1]",
]
reason = "C12: in the first cycle of a receive slot the fixed RTL answers a pass-five question as the slot's first, so these registers take another next state in that cycle, and only there"

# ECO targets, set from its estimate before the layout: 17 logic cells,
# up to four fillers removed under each and some put back beside it, 17
# new nets and 23 base nets with a new pin
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 70

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/grade_$grade.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_$grade.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade_$grade.sdc", "constraints/capture.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; functional mode holds both test inputs low"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
