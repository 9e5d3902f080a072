# ============================================================================
# equivalence.mk  Equivalence of the flow's last netlist and the RTL
# ============================================================================
# Needs FLOW_BUILD, FLOW_THREADS, PLATFORM_DIR and RTL_FILES from flow/flow.mk.

# ============================================================================
# Settings
# ============================================================================
EQCHECK_AFTER    ?= $(FLOW_BUILD)/place.odb
EQCHECK_NETLIST  ?= $(FLOW_BUILD)/place.v
EQCHECK_STAGES   ?= $(FLOW_BUILD)/stages
EQCHECK_BUILD    ?= $(FLOW_BUILD)/eqcheck
EQCHECK_THREADS  ?= $(FLOW_THREADS)
EQCHECK_WALL     ?= 600

# ============================================================================
# Check
# ============================================================================
# The netlist is written with the database of its stage; one older than that
# database belongs to an earlier run and is refused.
equivalence: $(EQCHECK_AFTER)
	@test -f $(EQCHECK_NETLIST) || { echo "eqcheck: FAIL: no netlist $(EQCHECK_NETLIST)"; exit 1; }
	@test ! $(EQCHECK_AFTER) -nt $(EQCHECK_NETLIST) || \
	{ echo "eqcheck: FAIL: $(EQCHECK_NETLIST) is older than $(EQCHECK_AFTER)"; exit 1; }
	@mkdir -p $(EQCHECK_BUILD)
	python3 tools/eqcheck_job.py --netlist $(EQCHECK_NETLIST) --stages $(EQCHECK_STAGES) \
	--work $(EQCHECK_BUILD) --platform $(PLATFORM_DIR) --threads $(EQCHECK_THREADS) \
	--wall $(EQCHECK_WALL) $(RTL_FILES) \
	|| { echo "eqcheck: FAIL: $(EQCHECK_NETLIST) is not proved equal to the RTL"; exit 1; }

.PHONY: equivalence
