# ============================================================================
# views.mk  Layout tool runs for the hand-off views
# ============================================================================
# Needs FLOW_ENVIRONMENT and LAYOUT_TOOL from flow/flow.mk and tools/tools.mk,
# and the VIEWS_ settings from flow/views.mk.

# views_run SCRIPT,ENVIRONMENT,LOG: flow/SCRIPT.tcl on the final database
define views_run
	$(FLOW_ENVIRONMENT) VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_WORK=$(VIEWS_WORK) \
	CHECK_DB=$(VIEWS_DB) CHECK_PARASITICS=extract CHECK_REPORTS=$(VIEWS_WORK) $(2) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(VIEWS_THREADS) \
	flow/$(1).tcl > $(VIEWS_BUILD)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_BUILD)/logs/$(3).log; exit 1; }

endef
