# ============================================================================
# grade_1125.mk  Settings of the 1.125 GHz grade, the default
# ============================================================================

FLOW_BUILD               ?= $(CURDIR)/build/flow
GRADE_DESIGN             := design.json
GRADE_SDC                := constraints/grade_1125.sdc

# Starting utilization over the notched core, percent
GRADE_UTILIZATION        := 54.0
GRADE_UTILIZATION_MARGIN := 0.5

# Sign-off takes the configuration's defaults, which are this grade's
GRADE_SIGNOFF_ARGS       :=
GRADE_SIGNOFF_REFUSAL    :=
