# ============================================================================
# tools.mk  Synthesis and layout tool invocations
# ============================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr

# ============================================================================
# Synthesis
# ============================================================================
# synth_run: netlist from RTL_FILES and constraints/flow.sdc
define synth_run
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	rm -rf $(FLOW_BUILD)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc \
	SYNTH_REPORTS=$(FLOW_BUILD)/reports SYNTH_NETLIST=$(FLOW_BUILD)/synth.v \
	SYNTH_STAGES=$(FLOW_BUILD)/stages \
	$(SYNTH_TOOL) tools/synth.tcl > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================
# layout_run STAGE: runs flow/STAGE.tcl in a fresh session
define layout_run
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	$(FLOW_ENVIRONMENT) $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) \
	flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# layout_check MODE: reads constraints/MODE.sdc on the placed design
define layout_check
	$(FLOW_ENVIRONMENT) FLOW_MODE=$(1) FLOW_MODE_SDC=$(CURDIR)/constraints/$(1).sdc \
	$(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) \
	flow/check_mode.tcl > $(FLOW_BUILD)/logs/check_$(1).log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/check_$(1).log; exit 1; }

endef

# Tool versions, for the stage hashes
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

include tools/equivalence.mk
