# ============================================================================
# check_mode.tcl  One sign-off mode's constraints on the placed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::build_dir/place.odb
read_sdc_checked $::env(FLOW_MODE_SDC)
set_wire_models
check_constrained place_$::env(FLOW_MODE)
