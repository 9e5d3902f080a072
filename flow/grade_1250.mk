# ============================================================================
# grade_1250.mk  Settings of the 1.25 GHz grade
# ============================================================================

FLOW_BUILD               ?= $(CURDIR)/build/grade_1250/flow
GRADE_DESIGN             := design_1250.json
GRADE_SDC                := constraints/grade_1250.sdc

# Starting utilization over the notched core, percent. The outline is the
# frozen one of the 1.125 GHz grade, and synthesis at 800 ps adds cells to
# it, so the band is wider than that grade's.
GRADE_UTILIZATION        := 54.0
GRADE_UTILIZATION_MARGIN := 2.0

# Sign-off
GRADE_SIGNOFF_ARGS       := -D design=$(GRADE_DESIGN) -D grade=1250
GRADE_SIGNOFF_REFUSAL    := the 1.25 GHz grade has no locked limits file yet
