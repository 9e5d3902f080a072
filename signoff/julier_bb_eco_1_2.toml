# ============================================================================
# julier_bb_eco_1_2.toml  Sign-off of the release 1.2 functional ECO
# ============================================================================

include = ["signoff/julier_bb.limits.toml", "signoff/power_sources.toml", "signoff/crossings.toml"]
design  = "$design"

# The 1.2 copy's design description sets the grade's define; the 1.25 GHz
# grade has its own (-D design=eco/1_2/design_1250.json -D grade=1250)
[vars]
design = "eco/1_2/design_1125.json"
grade  = "1125"

# ============================================================================
# Files
# ============================================================================
# synth is the 1.2 RTL synthesized by the flow's own step, the source of
# the ECO's new cones
[files]
synth = "build/eco_1_2/synth.v"
def   = "build/eco_1_2/final.def"
gds   = "build/eco_1_2/final.gds"

# ============================================================================
# Frozen base
# ============================================================================
# The start is the release 1.1 database. Besides the registers below, the
# four added registers and the two base registers whose scan input now
# comes from one of them are excepted, and so are the 51 cells of the old
# deadline term, which fed nothing else and were removed.
[frozen]
start  = "build/eco/final.def"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = [
    "u_slot.deadline_cycles[0]",  # C15: the deadline less the receive drain time
    "u_slot.deadline_cycles[1]",
    "u_slot.deadline_cycles[2]",
    "u_slot.deadline_cycles[3]",
    "u_slot.deadline_cycles[4]",
    "u_slot.deadline_cycles[5]",
    "u_slot.deadline_cycles[6]",
    "u_slot.deadline_cycles[7]",
    "u_slot.deadline_cycles[8]",
    "u_slot.deadline_cycles[9]",
    "u_slot.deadline_cycles[10]",
    "u_slot.deadline_cycles[11]",
    "u_slot.deadline_cycles[12]",
    "u_slot.deadline_cycles[13]",
    "u_slot.deadline_cycles[14]",
    "u_slot.deadline_cycles[15]",
    "u_slot.rx_count[0]",  # C14: a cut slot's question leaves the count
    "u_slot.rx_count[1]",
    "u_slot.rx_count[2]",
    "u_slot.rx_count[3]",
    "u_slot.rx_count[4]",
    "u_slot.rx_count[5]",
    "u_slot.rx_count[6]",
    "u_slot.rx_count[7]",
    "u_slot.fft_rx_go",            # C14: a cut slot's question never goes on
    "u_slot.fft_rx_pilot",         # C14: nor changes the pilot flag
    "u_slot.fft_rx_drop",          # C14: it is answered with a drop
    "u_slot.eq_pilot_pending",     # C14: it awaits no weights
    "u_slot.rx_loaded",            # C14: it loads no DFT memory
    "u_slot.rx_drop_seen[0]",      # C14: it adds one drop
    "u_slot.rx_drop_seen[1]",
    "u_slot.rx_unasked[0]",        # C14: added, started symbols not yet asked
    "u_slot.rx_unasked[1]",
    "u_slot.rx_stale[0]",          # C14: added, symbols of a cut slot not yet asked
    "u_slot.rx_stale[1]",
    "u_slot.rx_unasked[0]$_SDFF_PP0_",    # the added flops by cell name, new clock sinks
    "u_slot.rx_unasked[1]$_SDFF_PP0_",
    "u_slot.rx_stale[0]$_SDFFE_PP0P_",
    "u_slot.rx_stale[1]$_SDFFE_PP0P_",
    "u_slot.gap_budget[15]",       # chain neighbour: scan input from rx_stale[0]
    "u_slot.rx_hold",              # chain neighbour: scan input from rx_unasked[1]
    "_115015_",  # removed: fed only the old deadline term
    "_115016_",
    "_115017_",
    "_115636_",
    "_115895_",
    "_116237_",
    "_116238_",
    "_116239_",
    "_116540_",
    "_116541_",
    "_116542_",
    "_116543_",
    "_142048_",
    "_142049_",
    "_142663_",
    "_157757_",
    "_157762_",
    "_157940_",
    "_158261_",
    "_170740_",
    "_170748_",
    "_170749_",
    "_170750_",
    "_170751_",
    "_170752_",
    "_170753_",
    "_170754_",
    "_170755_",
    "_170756_",
    "_170757_",
    "_170758_",
    "_170759_",
    "_170760_",
    "_170761_",
    "_170762_",
    "_170763_",
    "_170764_",
    "_170765_",
    "_170766_",
    "_170769_",
    "_170770_",
    "_170771_",
    "_170772_",
    "_170773_",
    "_170774_",
    "_170775_",
    "_170786_",
    "_170787_",
    "_170802_",
    "_170803_",
    "rebuffer1002",
]
reason = "C15 and C14: the deadline registers take the term less the receive slot's drain time, a question of a slot that a sample domain reset cut is answered with a drop and changes no other register, four registers count the started and the cut symbols, and the old deadline term's cells are removed"

# ECO targets, set from its estimate: the deadline term's cone of the 1.2
# netlist (114 cells) and the C14 counters' cones (27), 8 gates and 4
# flops, with up to 30% more for repair of the new cells; the old term's
# 61 cells at most removed; the nets of both cones, the question, reset,
# clock, scan enable and chain nets and the removed cells' nets
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 61

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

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
