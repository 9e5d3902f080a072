# ============================================================================
# eco.mk  Release 1.1 functional ECO on the 1.0.1 routed block
# ============================================================================
# Needs FLOW_BUILD, RTL_FILES, MODES, GRADE_SDC, ROUTE_THREADS and the
# layout macros from flow/flow.mk and tools/tools.mk. The ECO's stages run
# the flow's own synthesis, finish, GDS and views rules through a second
# make whose FLOW_BUILD is the ECO's folder; these rules stay out of that
# make, so that no stage has two recipes.

ECO_BUILD     ?= $(CURDIR)/build/eco
ECO_SOURCE     = $(patsubst $(CURDIR)/%,%,$(ECO_BUILD))/source
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_CONFIG     = signoff/julier_bb_eco.toml
ECO_RTL_FILES  = $(RTL_FILES:%=$(ECO_SOURCE)/%)

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

# The flow's rules on the ECO's folder, with the patched copy's RTL
ECO_FLOW_MAKE  = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) \
                 RTL_FILES="$(ECO_RTL_FILES)" PACKAGE=$(ECO_SOURCE)/rtl/julier_pkg.sv

# ============================================================================
# Stage inputs
# ============================================================================
# As in the flow, a stamp holds the hashes of a stage's inputs and is
# rewritten only when one of them changes.
ECO_COPIED        = Makefile design.json design_1250.json constraints eco flow model rtl tb tests tools
ECO_INPUTS_base   = $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v eco/base.sha256
ECO_INPUTS_source = $(sort $(shell find $(ECO_COPIED) -type f))
ECO_INPUTS_layout = $(FLOW_BUILD)/final.odb $(ECO_BUILD)/base.checked flow/eco_c12.tcl flow/setup.tcl \
                    flow/checks.tcl flow/reports.tcl $(GRADE_SDC) constraints/flow.sdc \
                    $(MODES:%=constraints/%.sdc)

BASE_FINAL_DB    := $(FLOW_BUILD)/final.odb

$(ECO_BUILD)/base.inputs:   $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v
$(ECO_BUILD)/layout.inputs: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/base.checked

$(ECO_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(ECO_INPUTS_$*) \
	    | sed 's|  $(ECO_BUILD)/|  ECO_BUILD/|; s|  $(FLOW_BUILD)/|  FLOW_BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

# ============================================================================
# Base
# ============================================================================
# The 1.0.1 block, rebuilt from its unchanged sources, must be run 022's
# routed block byte for byte.
$(ECO_BUILD)/base.checked: $(ECO_BUILD)/base.inputs
	cd $(FLOW_BUILD) && sha256sum --check --strict $(CURDIR)/eco/base.sha256 \
	    || { echo "eco: the rebuilt 1.0.1 block is not run 022's (eco/base.sha256)"; exit 1; }
	touch $@

# Every source of the 1.0.1 block is that of its release commit: each
# stage's inputs in the flow, the RTL, bench, tests, constraints, design
# description and sign-off configuration with its includes
ECO_BASE_COMMIT  ?= af9a7b90e94df7a1f5e5781122f8dce6511f622e
ECO_BASE_SOURCES  = $(sort $(filter-out /%,$(foreach stage,synth floorplan pdn place cts route eco finish gds, \
                    $(INPUTS_$(stage)))) rtl tb tests constraints design.json tools/equivalence.mk \
                    signoff/julier_bb.toml signoff/julier_bb.limits.toml signoff/power_sources.toml \
                    signoff/crossings.toml)

eco-base-sources:
	git diff --exit-code --stat $(ECO_BASE_COMMIT) -- $(ECO_BASE_SOURCES) \
	    || { echo "eco: the 1.0.1 block's sources differ from $(ECO_BASE_COMMIT)"; exit 1; }
	@echo "eco: $(words $(ECO_BASE_SOURCES)) paths of the 1.0.1 block equal to $(ECO_BASE_COMMIT)"

# ============================================================================
# Patched copy
# ============================================================================
$(ECO_BUILD)/source.stamp: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCE) < $(patch) \
	    || { echo "eco: $(patch) does not apply"; exit 1; };)
	touch $@

eco-source: $(ECO_BUILD)/source.stamp

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The flow's own synthesis step decides from its stamp whether to run.
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/source.stamp FORCE
	$(ECO_FLOW_MAKE) $@

# ============================================================================
# ECO on the routed base
# ============================================================================
$(ECO_BUILD)/route_eco.odb: private FLOW_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/route_eco.odb: private export ECO_BASE_DB := $(BASE_FINAL_DB)
$(ECO_BUILD)/route_eco.odb: $(ECO_BUILD)/layout.inputs
	rm -f $@
	$(call layout_run,eco_c12,$(ROUTE_THREADS))

# Fillers, final views and GDS by the flow's finish and GDS rules
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/route_eco.odb FORCE
	$(ECO_FLOW_MAKE) -o $(ECO_BUILD)/route_eco.odb $@

# The ECO's netlist proved equal to the patched RTL by the flow's
# equivalence target, which sign-off's equiv and rtl checks repeat
eco-equivalence: $(ECO_BUILD)/final.gds
	$(ECO_FLOW_MAKE) -o $(ECO_BUILD)/route_eco.odb equivalence EQCHECK_AFTER=$(ECO_BUILD)/final.odb \
	    EQCHECK_NETLIST=$(ECO_BUILD)/final.v EQCHECK_BUILD=$(ECO_BUILD)/eqcheck

eco-synth:  $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/route_eco.odb
eco:        $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v

# ============================================================================
# Function checks of the patched copy
# ============================================================================
# Unit tests, proofs and the bench of the copy, from the copy's own root
eco-unit: $(ECO_BUILD)/source.stamp
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) unit

eco-proofs: $(ECO_BUILD)/source.stamp
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) proofs

# Bench, coverage and mutants of the copy by the sign-off command, at the
# 1.125 GHz grade, or at another with ECO_SIGNOFF_ARGS
ECO_SIGNOFF_ARGS ?=

eco-function: $(ECO_BUILD)/source.stamp
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) --only design,bench,coverage,mutants

# The copy's bench and coverage at the 1.25 GHz grade, core_clk at 800 ps
# with that grade's define. It fails in backpressure (review row C15), and
# stands in signoff/pending.
eco-function-1250: $(ECO_BUILD)/source.stamp
	signoff run $(ECO_CONFIG) -D design=eco/design_1250.json -D grade=1250 --only design,bench,coverage \
	    --out build/signoff/julier_bb_eco_1250

# ============================================================================
# Checks of the ECO database
# ============================================================================
# The project's checks of the routed block, on the ECO's database: clocks,
# cells and capture on final.odb, the floorplan and scan targets on its DEF,
# and the checks' own faults, which are made from the base's placement and
# tree since the ECO shares them
ECO_CHECK = $(SCRIPT_MAKE) CHECK_DB=$(ECO_BUILD)/final.odb CHECK_REPORTS=$(ECO_BUILD)/reports

eco-check-routed: $(ECO_BUILD)/final.gds
	$(ECO_CHECK) check-clocks check-cells check-capture
	$(SCRIPT_MAKE) check-floorplan FLOW_CHECK_DEF=$(ECO_BUILD)/final.def

# Worst paths of each mode at ss and ff, and the paths through the ECO's
# cells, one session for each mode and corner
define eco_paths_run
	$(call layout_script,eco_c12_paths,CHECK_DB=$(ECO_BUILD)/final.odb CHECK_REPORTS=$(ECO_BUILD)/reports \
	    CHECK_MODE=$(1) CHECK_CORNER=$(2))
	cat $(ECO_BUILD)/reports/eco_c12_paths_$(1)_$(2).rpt

endef

eco-paths: private FLOW_BUILD := $(ECO_BUILD)
eco-paths: $(ECO_BUILD)/final.gds
	$(ECO_CHECK) paths
	$(foreach mode,$(MODES),$(foreach corner,$(PATHS_CORNERS),$(call eco_paths_run,$(mode),$(corner))))

# Gate-level scan, reset and controller simulations of the copy's benches
# on the ECO's netlist, at both grades' core_clk periods, and their faults
ECO_GATE_PERIODS ?= 888.8 800

eco-gatesim: $(ECO_BUILD)/final.gds $(ECO_BUILD)/source.stamp
	$(foreach period,$(ECO_GATE_PERIODS),GATE_CORE_PERIOD_PS=$(period) \
	    $(MAKE) --no-print-directory -C $(ECO_SOURCE) gatesim GATE_NETLIST=$(ECO_BUILD)/final.v &&) true

eco-gatesim-faults: $(ECO_BUILD)/final.gds $(ECO_BUILD)/source.stamp
	$(foreach period,$(ECO_GATE_PERIODS),GATE_CORE_PERIOD_PS=$(period) \
	    $(MAKE) --no-print-directory -C $(ECO_SOURCE) gatesim-faults GATE_NETLIST=$(ECO_BUILD)/final.v &&) true

# ============================================================================
# Sign-off of the ECO
# ============================================================================
# The sign-off command on the ECO's configuration, then the project's own
# checks of the ECO's database. Every part runs even when one fails.
ECO_SIGNOFF_SCRIPTS ?= eco-base-sources eco-check-routed eco-paths check-faults eco-gatesim eco-gatesim-faults eco-unit eco-proofs

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v $(ECO_BUILD)/source.stamp
	status=0; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for script in $(ECO_SIGNOFF_SCRIPTS); do $(SCRIPT_MAKE) $$script || status=1; done; \
	exit $$status

# ============================================================================
# Picture
# ============================================================================
# The committed runs/layout_eco.png: the ECO's cells and the wires of the
# nets that touch them, over the base, drawn from the ECO's DEF
eco-picture: $(ECO_BUILD)/final.gds
	mkdir -p $(ECO_BUILD)/reports
	python3 flow/eco_picture.py --def $(ECO_BUILD)/final.def --lef $(PICTURE_LEFS) --prefix eco_c12_ \
	    --title "Release 1.1: C12 ECO in the slot sequencer of the routed 1.0.1 block" \
	    --mvg $(ECO_BUILD)/reports/layout_eco.mvg
	convert mvg:$(ECO_BUILD)/reports/layout_eco.mvg -depth 8 -colors 64 runs/layout_eco.png

# ============================================================================
# Hand-off views of the ECO database
# ============================================================================
# The views rules of the flow on the ECO's folder, with release 1.1's
# committed manifest
ECO_VIEWS = $(ECO_FLOW_MAKE) -o $(ECO_BUILD)/route_eco.odb VIEWS_BUILD=$(ECO_BUILD)/views \
            VIEWS_MANIFEST=doc/views_manifest_1_1.tsv

eco-views: $(ECO_BUILD)/final.gds
	$(ECO_VIEWS) views

eco-views-manifest: $(ECO_BUILD)/final.gds
	$(ECO_VIEWS) views-manifest

eco-views-check: $(ECO_BUILD)/final.gds
	$(ECO_VIEWS) views-check

.PHONY: eco-base-sources eco-source eco-synth eco-layout eco eco-equivalence eco-unit eco-proofs eco-function \
        eco-function-1250 eco-check-routed \
        eco-paths eco-gatesim eco-gatesim-faults eco-signoff eco-picture eco-views eco-views-manifest eco-views-check

endif
