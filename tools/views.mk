# ============================================================================
# views.mk  Layout and equivalence runs for the hand-off views
# ============================================================================
# Needs FLOW_ENVIRONMENT and LAYOUT_TOOL from flow/flow.mk and tools/tools.mk,
# the target equivalence from tools/equivalence.mk, and the VIEWS_ settings
# from flow/views.mk.

# views_run SCRIPT,ENVIRONMENT,LOG: flow/SCRIPT.tcl on the final database
define views_run
	$(FLOW_ENVIRONMENT) VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_WORK=$(VIEWS_WORK) \
	CHECK_DB=$(VIEWS_DB) CHECK_PARASITICS=extract CHECK_REPORTS=$(VIEWS_WORK) $(2) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(VIEWS_THREADS) \
	flow/$(1).tcl > $(VIEWS_BUILD)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_BUILD)/logs/$(3).log; exit 1; }

endef

# views_prove NETLIST: the equivalence target on NETLIST, which must not be
# older than the final database; only a pass writes VIEWS_PROOF
VIEWS_EQUIVALENCE = $(VIEWS_WORK)/eqcheck
VIEWS_PROOF       = $(VIEWS_EQUIVALENCE)/proved.sha256

define views_prove
	$(VIEWS_MAKE) equivalence -o $(VIEWS_DB) EQCHECK_AFTER=$(VIEWS_DB) \
	    EQCHECK_NETLIST=$(1) EQCHECK_BUILD=$(VIEWS_EQUIVALENCE)
endef

# views_fault_run SCRIPT,ENVIRONMENT: the command of flow/SCRIPT.tcl on the
# final database with its reports in VIEWS_FAULTS, for a faulty input
views_fault_run = $(FLOW_ENVIRONMENT) VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_FAULTS) VIEWS_WORK=$(VIEWS_FAULTS) \
    CHECK_DB=$(VIEWS_DB) CHECK_PARASITICS=extract CHECK_REPORTS=$(VIEWS_FAULTS) $(2) \
    $(LAYOUT_TOOL) -exit -no_init -threads $(VIEWS_THREADS) flow/$(1).tcl
