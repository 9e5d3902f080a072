# ============================================================================
# eco.mk  Release 1.2 functional ECO on the release 1.1 database
# ============================================================================
# Needs the release 1.1 ECO's rules and variables from eco/eco.mk, which
# the Makefile includes first. The 1.2 copy takes the 1.0.1 sources, the
# release 1.1 patches (eco/*.patch) and then this folder's patches. Its
# stages run the flow's own synthesis, finish, GDS and views rules through
# a second make whose FLOW_BUILD is the 1.2 folder.

ECO12_BUILD      ?= $(CURDIR)/build/eco_1_2
ECO12_SOURCE      = $(patsubst $(CURDIR)/%,%,$(ECO12_BUILD))/source
ECO12_PATCHES     = $(sort $(wildcard eco/1_2/*.patch))
ECO12_CONFIG      = signoff/julier_bb_eco_1_2.toml
ECO12_RTL_FILES   = $(RTL_FILES:%=$(ECO12_SOURCE)/%)

# The release 1.1 commit, whose ECO files stay as they were
ECO11_COMMIT     ?= 13bb98804b88910eee34ecf0d6fee7fe8d54b58e
ECO11_FILES       = eco/eco.mk $(ECO_PATCHES) eco/design_1125.json eco/design_1250.json eco/base.sha256 \
                    flow/eco_c12.tcl signoff/julier_bb_eco.toml

# The equivalence of the finished database, in the 1.2 folder's make too
include tools/final_equivalence.mk

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO12_BUILD)))
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

ECO12_FLOW_MAKE   = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO12_BUILD) \
                    RTL_FILES="$(ECO12_RTL_FILES)" PACKAGE=$(ECO12_SOURCE)/rtl/julier_pkg.sv

# ============================================================================
# Stage inputs
# ============================================================================
ECO12_INPUTS_base   = $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v eco/1_2/base.sha256
ECO12_INPUTS_source = $(sort $(shell find $(ECO_COPIED) -type f))
ECO12_INPUTS_layout = $(ECO_BUILD)/final.odb $(ECO12_BUILD)/base.checked $(ECO12_BUILD)/synth.v \
                      $(wildcard flow/eco_1_2*) flow/setup.tcl flow/checks.tcl flow/reports.tcl \
                      $(GRADE_SDC) constraints/flow.sdc $(MODES:%=constraints/%.sdc)

$(ECO12_BUILD)/base.inputs:   $(ECO_BUILD)/final.gds
$(ECO12_BUILD)/layout.inputs: $(ECO_BUILD)/final.gds $(ECO12_BUILD)/base.checked $(ECO12_BUILD)/synth.v

$(ECO12_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(ECO12_INPUTS_$*) \
	    | sed 's|  $(ECO12_BUILD)/|  ECO12_BUILD/|; s|  $(ECO_BUILD)/|  ECO_BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco 1.2 $* inputs changed"; fi

# ============================================================================
# Base
# ============================================================================
# The release 1.1 database, rebuilt on the rebuilt 1.0.1 block, must be
# that of runs 030 to 032 byte for byte.
$(ECO12_BUILD)/base.checked: $(ECO12_BUILD)/base.inputs $(ECO_BUILD)/base.checked
	cd $(ECO_BUILD) && sha256sum --check --strict $(CURDIR)/eco/1_2/base.sha256 \
	    || { echo "eco 1.2: the rebuilt release 1.1 database is not that of runs 030 to 032 (eco/1_2/base.sha256)"; exit 1; }
	touch $@

# The sources of the 1.0.1 block are those of its release commit, and the
# release 1.1 ECO's own files those of release 1.1
eco12-base-sources: eco-base-sources
	git diff --exit-code --stat $(ECO11_COMMIT) -- $(ECO11_FILES) \
	    || { echo "eco 1.2: the release 1.1 ECO's files differ from $(ECO11_COMMIT)"; exit 1; }
	@echo "eco 1.2: $(words $(ECO11_FILES)) files of the release 1.1 ECO equal to $(ECO11_COMMIT)"

# ============================================================================
# Patched copy
# ============================================================================
$(ECO12_BUILD)/source.stamp: $(ECO12_BUILD)/source.inputs
	rm -rf $(ECO12_SOURCE)
	mkdir -p $(ECO12_SOURCE)
	cp -r $(ECO_COPIED) $(ECO12_SOURCE)/
	$(foreach patch,$(ECO_PATCHES) $(ECO12_PATCHES),patch -s -p1 -d $(ECO12_SOURCE) < $(patch) \
	    || { echo "eco 1.2: $(patch) does not apply"; exit 1; };)
	touch $@

eco12-source: $(ECO12_BUILD)/source.stamp

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
$(ECO12_BUILD)/synth.v: $(ECO12_BUILD)/source.stamp FORCE
	$(ECO12_FLOW_MAKE) $@

# ============================================================================
# ECO on the routed base
# ============================================================================
# The stage takes the flow's scan twins and clock domains of flops
ECO12_INPUTS_layout += flow/scan_swap.tcl flow/scan_domains.tcl

$(ECO12_BUILD)/route_eco.odb: private FLOW_BUILD := $(ECO12_BUILD)
$(ECO12_BUILD)/route_eco.odb: private export ECO_BASE_DB := $(ECO_BUILD)/final.odb
$(ECO12_BUILD)/route_eco.odb: private export ECO_NEW_NETLIST := $(ECO12_BUILD)/synth.v
$(ECO12_BUILD)/route_eco.odb: $(ECO12_BUILD)/layout.inputs
	rm -f $@
	$(call layout_run,eco_1_2,$(ROUTE_THREADS))

# Fillers, final views and GDS by the flow's finish and GDS rules
$(ECO12_BUILD)/final.gds: $(ECO12_BUILD)/route_eco.odb FORCE
	$(ECO12_FLOW_MAKE) -o $(ECO12_BUILD)/route_eco.odb $@

# The ECO's netlist proved equal to the patched RTL
eco12-equivalence: $(ECO12_BUILD)/final.gds
	$(ECO12_FLOW_MAKE) -o $(ECO12_BUILD)/route_eco.odb final-equivalence

eco12-synth:  $(ECO12_BUILD)/synth.v
eco12-layout: $(ECO12_BUILD)/route_eco.odb
eco12:        $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/synth.v

# ============================================================================
# Function checks of the patched copy
# ============================================================================
eco12-unit: $(ECO12_BUILD)/source.stamp
	$(MAKE) --no-print-directory -C $(ECO12_SOURCE) unit

eco12-proofs: $(ECO12_BUILD)/source.stamp
	$(MAKE) --no-print-directory -C $(ECO12_SOURCE) proofs

# Bench, coverage and mutants of the copy by the sign-off command at the
# 1.125 GHz grade, and the same at the 1.25 GHz grade, core_clk at 800 ps
# with that grade's define
ECO12_SIGNOFF_ARGS ?=

eco12-function: $(ECO12_BUILD)/source.stamp
	signoff run $(ECO12_CONFIG) $(ECO12_SIGNOFF_ARGS) --only design,bench,coverage,mutants

eco12-function-1250: $(ECO12_BUILD)/source.stamp
	signoff run $(ECO12_CONFIG) -D design=eco/1_2/design_1250.json -D grade=1250 \
	    --only design,bench,coverage,mutants --out build/signoff/julier_bb_eco_1_2_1250

# ============================================================================
# Checks of the ECO database
# ============================================================================
# Clocks, cells and capture on the 1.2 database, with its own synthesized
# netlist as the cell count's start, and the floorplan and scan targets on
# its DEF
ECO12_CHECK = $(SCRIPT_MAKE) FLOW_BUILD=$(ECO12_BUILD) CHECK_DB=$(ECO12_BUILD)/final.odb \
              CHECK_REPORTS=$(ECO12_BUILD)/reports

eco12-check-routed: $(ECO12_BUILD)/final.gds
	$(ECO12_CHECK) check-clocks check-cells check-capture
	$(SCRIPT_MAKE) check-floorplan FLOW_CHECK_DEF=$(ECO12_BUILD)/final.def

# Worst paths of each mode at ss and ff, and the paths through the ECO's
# cells, one session for each mode and corner
define eco12_paths_run
	$(call layout_script,eco_1_2_paths,CHECK_DB=$(ECO12_BUILD)/final.odb CHECK_REPORTS=$(ECO12_BUILD)/reports \
	    CHECK_MODE=$(1) CHECK_CORNER=$(2))
	cat $(ECO12_BUILD)/reports/eco_1_2_paths_$(1)_$(2).rpt

endef

eco12-paths: private FLOW_BUILD := $(ECO12_BUILD)
eco12-paths: $(ECO12_BUILD)/final.gds
	$(ECO12_CHECK) paths
	$(foreach mode,$(MODES),$(foreach corner,$(PATHS_CORNERS),$(call eco12_paths_run,$(mode),$(corner))))

# Gate-level scan, reset and controller simulations of the copy's benches
# on the ECO's netlist at both grades' core_clk periods, and their faults
eco12-gatesim: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/source.stamp
	$(foreach period,$(ECO_GATE_PERIODS),GATE_CORE_PERIOD_PS=$(period) \
	    $(MAKE) --no-print-directory -C $(ECO12_SOURCE) gatesim GATE_NETLIST=$(ECO12_BUILD)/final.v &&) true

eco12-gatesim-faults: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/source.stamp
	$(foreach period,$(ECO_GATE_PERIODS),GATE_CORE_PERIOD_PS=$(period) \
	    $(MAKE) --no-print-directory -C $(ECO12_SOURCE) gatesim-faults GATE_NETLIST=$(ECO12_BUILD)/final.v &&) true

# ============================================================================
# Sign-off of the ECO
# ============================================================================
# The sign-off command on the 1.2 configuration, then the project's own
# checks of its database. Every part runs even when one fails.
ECO12_SIGNOFF_SCRIPTS ?= eco12-base-sources eco12-check-routed eco12-paths check-faults eco12-gatesim \
                         eco12-gatesim-faults eco12-unit eco12-proofs

eco12-signoff: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/synth.v $(ECO12_BUILD)/source.stamp
	status=0; \
	signoff run $(ECO12_CONFIG) $(ECO12_SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for script in $(ECO12_SIGNOFF_SCRIPTS); do $(SCRIPT_MAKE) $$script || status=1; done; \
	exit $$status

# ============================================================================
# Picture
# ============================================================================
# The 1.2 cells and the wires of the nets that touch them, over the 1.1
# database, drawn from the 1.2 DEF
eco12-picture: $(ECO12_BUILD)/final.gds
	mkdir -p $(ECO12_BUILD)/reports
	python3 flow/eco_picture.py --def $(ECO12_BUILD)/final.def --lef $(PICTURE_LEFS) --prefix eco_c15_ eco_c14_ u_slot.rx_unasked u_slot.rx_stale \
	    --title "Release 1.2: C15 and C14 ECO in the slot sequencer of the release 1.1 database" \
	    --mvg $(ECO12_BUILD)/reports/layout_eco.mvg
	convert mvg:$(ECO12_BUILD)/reports/layout_eco.mvg -depth 8 -colors 64 runs/layout_eco_1_2.png

# ============================================================================
# Scan chain tables
# ============================================================================
# The chains of the 1.2 netlist, written to doc/scan_chains_1_2.rst, or
# compared with it
ECO12_CHAINS = python3 doc/gen_chains_1_2.py $(ECO12_BUILD)/final.v --package $(ECO12_SOURCE)/rtl/julier_pkg.sv \
               --out doc/scan_chains_1_2.rst

eco12-chains: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/source.stamp
	$(ECO12_CHAINS)

eco12-chains-check: $(ECO12_BUILD)/final.gds $(ECO12_BUILD)/source.stamp
	$(ECO12_CHAINS) --check

# ============================================================================
# Hand-off views of the ECO database
# ============================================================================
ECO12_VIEWS = $(ECO12_FLOW_MAKE) -o $(ECO12_BUILD)/route_eco.odb VIEWS_BUILD=$(ECO12_BUILD)/views \
              VIEWS_MANIFEST=doc/views_manifest_1_2.tsv

eco12-views: $(ECO12_BUILD)/final.gds
	$(ECO12_VIEWS) views

eco12-views-manifest: $(ECO12_BUILD)/final.gds
	$(ECO12_VIEWS) views-manifest

eco12-views-check: $(ECO12_BUILD)/final.gds
	$(ECO12_VIEWS) views-check

.PHONY: eco12-base-sources eco12-source eco12-synth eco12-layout eco12 eco12-equivalence eco12-unit \
        eco12-proofs eco12-function eco12-function-1250 eco12-check-routed eco12-paths eco12-gatesim \
        eco12-gatesim-faults eco12-signoff eco12-picture eco12-chains eco12-chains-check eco12-views eco12-views-manifest eco12-views-check

endif
endif
