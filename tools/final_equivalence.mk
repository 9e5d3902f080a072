# ============================================================================
# final_equivalence.mk  Equivalence of a finished database's netlist
# ============================================================================
# Included by a make file whose FLOW_BUILD holds a finished ECO database.
# The ECO's own stage wrote route_eco.odb, so the flow's rule for it is
# kept out.

final-equivalence:
	$(MAKE) --no-print-directory -o $(FLOW_BUILD)/route_eco.odb equivalence \
	    EQCHECK_AFTER=$(FLOW_BUILD)/final.odb EQCHECK_NETLIST=$(FLOW_BUILD)/final.v \
	    EQCHECK_BUILD=$(FLOW_BUILD)/eqcheck

.PHONY: final-equivalence
