# ============================================================================
# julier_bb.toml  Sign-off configuration of the Julier-BB block
# ============================================================================

include = ["signoff/julier_bb.limits.toml", "signoff/power_sources.toml", "signoff/crossings.toml"]
design  = "$design"

# The 1.125 GHz block is the default; another speed grade is named with
# -D design=FILE (its design description, with its core_clk period) and
# -D grade=GRADE (its constraints file, with the same period)
[vars]
design = "design.json"
grade  = "1125"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
