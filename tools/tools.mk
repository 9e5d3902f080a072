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
# layout_run STAGE [THREADS]: runs flow/STAGE.tcl in a fresh session
define layout_run
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	$(FLOW_ENVIRONMENT) $(LAYOUT_TOOL) -exit -no_init -threads $(or $(2),$(FLOW_THREADS)) \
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

# check_run NAME: one of the project's checks on CHECK_DB, its report shown
define check_run
	mkdir -p $(CHECK_REPORTS)
	$(FLOW_ENVIRONMENT) CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORTS=$(CHECK_REPORTS) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/$(1).tcl > $(CHECK_REPORTS)/$(1).log 2>&1; \
	status=$$?; cat $(CHECK_REPORTS)/$(1).rpt 2>/dev/null || tail -20 $(CHECK_REPORTS)/$(1).log; \
	exit $$status
endef

# paths_run MODE,CORNER: worst paths of one mode at one corner on CHECK_DB
define paths_run
	mkdir -p $(CHECK_REPORTS)
	$(FLOW_ENVIRONMENT) CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORTS=$(CHECK_REPORTS) \
	CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/report_paths.tcl > $(CHECK_REPORTS)/paths_$(1)_$(2).log 2>&1; \
	status=$$?; grep '^MISS' $(CHECK_REPORTS)/paths_$(1)_$(2).log; tail -1 $(CHECK_REPORTS)/paths_$(1)_$(2).log; \
	exit $$status

endef

# fault_build FAULT,FROM,TO: a faulty copy of a database, of the mode
# constraints or of a report, for the checks
define fault_build
	mkdir -p $(CHECK_FAULTS)/reports
	$(FLOW_ENVIRONMENT) CHECK_FAULT=$(1) CHECK_FAULT_FROM=$(2) CHECK_FAULT_TO=$(3) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/check_faults.tcl > $(CHECK_FAULTS)/reports/fault_$(1).log 2>&1 \
	|| { tail -20 $(CHECK_FAULTS)/reports/fault_$(1).log; exit 1; }

endef

# fault_check NAME,DB,ENVIRONMENT: check NAME must pass on DB, for a fault
# made from its report
define fault_check
	mkdir -p $(CHECK_FAULTS)/reports
	$(FLOW_ENVIRONMENT) CHECK_DB=$(2) CHECK_PARASITICS=placement CHECK_REPORTS=$(CHECK_FAULTS)/reports $(3) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/$(1).tcl > $(CHECK_FAULTS)/reports/$(1).log 2>&1 \
	|| { tail -20 $(CHECK_FAULTS)/reports/$(1).log; exit 1; }

endef

# fault_expect NAME,DB,MISS[,CONSTRAINTS]: check NAME must fail on DB, with
# the mode constraints of the folder CONSTRAINTS if given, with the line MISS
define fault_expect
	$(FLOW_ENVIRONMENT) CHECK_DB=$(2) CHECK_PARASITICS=placement CHECK_REPORTS=$(CHECK_FAULTS)/reports \
	$(if $(4),CHECK_CONSTRAINTS=$(4)) $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/$(1).tcl > $(CHECK_FAULTS)/reports/$(1).log 2>&1; \
	test $$? -ne 0 && grep -q '^MISS $(3)' $(CHECK_FAULTS)/reports/$(1).rpt \
	|| { echo "$(1) did not fail on $(2) with: $(3)"; exit 1; }
	echo "$(1) fails on $(notdir $(2))$(if $(4), with the constraints of $(notdir $(4))) as it must"

endef

# layout_script NAME,ENVIRONMENT: runs flow/NAME.tcl with extra settings
define layout_script
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENVIRONMENT) $(2) $(LAYOUT_TOOL) -exit -no_init -threads 2 \
	flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# Tool versions, for the stage hashes
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

include tools/equivalence.mk
