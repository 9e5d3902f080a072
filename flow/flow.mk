# ============================================================================
# flow.mk  Layout stages, each restarted when its inputs change
# ============================================================================

FLOW_BUILD    ?= $(CURDIR)/build/flow
# Placement and repair results depend on the thread count, so it is fixed
FLOW_THREADS  := 6
SHELL         := /bin/bash
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PACKAGE       ?= rtl/julier_pkg.sv
RTL_FILES     ?= $(PACKAGE) $(sort $(wildcard rtl/lib/*.sv)) \
                 $(filter-out rtl/julier_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

FLOW_ENVIRONMENT = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow \
                   FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
                   FLOW_SDC=$(CURDIR)/constraints/flow.sdc \
                   FLOW_PACKAGE=$(abspath $(PACKAGE))

# ============================================================================
# Stage inputs
# ============================================================================
COMMON_INPUTS    = flow/flow.mk tools/tools.mk flow/setup.tcl flow/checks.tcl flow/reports.tcl \
                   constraints/flow.sdc
INPUTS_synth     = $(RTL_FILES) tools/synth.tcl flow/flow.mk tools/tools.mk constraints/flow.sdc
INPUTS_floorplan = $(FLOW_BUILD)/synth.v $(COMMON_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl
INPUTS_pdn       = $(FLOW_BUILD)/floorplan.odb $(COMMON_INPUTS) flow/pdn.tcl
INPUTS_place     = $(FLOW_BUILD)/pdn.odb $(COMMON_INPUTS) flow/place.tcl flow/scan_stitch.tcl \
                   flow/scan_domains.tcl $(PACKAGE)
INPUTS_cts       = $(FLOW_BUILD)/place.odb $(COMMON_INPUTS) flow/cts.tcl

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so make restarts from the first stage whose inputs
# differ in content, whatever their dates.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "$(RTL_FILES)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/pdn.inputs:       $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/place.inputs:     $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/cts.inputs:       $(FLOW_BUILD)/place.odb

# ============================================================================
# Stages
# ============================================================================
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(synth_run)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call layout_run,floorplan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call layout_run,pdn)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call layout_run,place)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call layout_run,cts)

# Each sign-off mode's constraints, read on the placed design
MODES = func shift capture

$(FLOW_BUILD)/place.modes: $(FLOW_BUILD)/place.odb flow/check_mode.tcl flow/checks.tcl \
                           flow/setup.tcl $(MODES:%=constraints/%.sdc)
	$(foreach mode,$(MODES),$(call layout_check,$(mode)))
	touch $@

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.modes
cts:       $(FLOW_BUILD)/cts.odb

# ============================================================================
# Checks
# ============================================================================
# Floorplan and scan targets, judged in OpenROAD on the placed DEF
FLOW_CHECK_DEF ?= $(FLOW_BUILD)/place.def

check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_ENVIRONMENT) FLOW_CHECK_DEF=$(FLOW_CHECK_DEF) \
	openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'; \
	exit $${PIPESTATUS[0]}

FORCE:
.PHONY: synth floorplan pdn place cts check-floorplan FORCE
