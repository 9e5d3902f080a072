# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================
# Needs FLOW_BUILD, PLATFORM_DIR, GDS_PYTHON, GDS_BLACK_BOXES and MODES from
# flow/flow.mk. Neither this file nor tools/views.mk is an input of a layout
# stage, so a change here starts no stage again.

VIEWS_BUILD   ?= $(dir $(FLOW_BUILD))views
VIEWS_WORK     = $(VIEWS_BUILD)/work
VIEWS_DB       = $(FLOW_BUILD)/final.odb
VIEWS_THREADS ?= 2
VIEWS_CORNERS  = ss ff
VIEWS_MAKE     = $(MAKE) --no-print-directory

include tools/views.mk

# ============================================================================
# Views
# ============================================================================
# Timing models of the functional and capture modes. Shift runs on scan_clk
# alone, and only its constraints are handed over.
VIEWS_MODELS  = $(foreach mode,func capture,$(foreach corner,$(VIEWS_CORNERS),julier_bb_$(mode)_$(corner).lib))
views_corner  = $(lastword $(subst _, ,$(basename $(1))))
VIEWS_REPORTS = $(foreach clock,core_clk smp_clk,capture_$(clock)_setup_ss.rpt capture_$(clock)_hold_ss.rpt \
                capture_$(clock)_hold_ff.rpt) $(foreach corner,$(VIEWS_CORNERS),capture_$(corner).rpt) \
                scan_enable_ss.rpt

# Manifest rows: file, source stage, corner, mode
VIEWS_ENTRIES = \
    --entry 'julier_bb.gds|gds: final.gds, SRAMs drawn from their LEF abstracts|-|-' \
    --entry 'julier_bb.lef|finish: final.odb, abstract with bump supply pins|-|-' \
    --entry 'julier_bb.v|finish: final.v, proved equal to the RTL|-|-' \
    --entry 'julier_bb.pg.v|finish: final.odb, with supply pins|-|-' \
    --entry 'julier_bb.spef|finish: final.odb, one extraction model for all corners|ss ff|-' \
    $(foreach file,$(VIEWS_MODELS),--entry '$(file)|finish: final.odb, extracted|$(call views_corner,$(file))|$(word 3,$(subst _, ,$(file)))') \
    $(foreach mode,$(MODES),--entry '$(mode).sdc|constraints/$(mode).sdc, unchanged|-|$(mode)') \
    $(foreach file,$(VIEWS_REPORTS),--entry 'reports/$(file)|finish: final.odb, extracted|$(call views_corner,$(file))|capture')

# The flow's final files are brought up to date first, so the equivalence
# run is told not to remake the database. Every view is then rebuilt.
views: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds
	rm -rf $(VIEWS_WORK) $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/reports $(VIEWS_BUILD)/julier_bb* \
	    $(VIEWS_BUILD)/MANIFEST.tsv $(MODES:%=$(VIEWS_BUILD)/%.sdc)
	mkdir -p $(VIEWS_WORK) $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/reports

# Netlist proved equal to the RTL
	$(call views_prove,$(FLOW_BUILD)/final.v)
	cp $(FLOW_BUILD)/final.v $(VIEWS_BUILD)/julier_bb.v

# GDS
	$(GDS_PYTHON) flow/views_gds.py --gds $(FLOW_BUILD)/final.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --abstract $(GDS_BLACK_BOXES:%=$(PLATFORM_DIR)/lef/%.lef) --out $(VIEWS_BUILD)/julier_bb.gds \
	    > $(VIEWS_BUILD)/logs/gds.log 2>&1 || { tail -5 $(VIEWS_BUILD)/logs/gds.log; exit 1; }
	cat $(VIEWS_BUILD)/logs/gds.log

# Bumps of the committed feed points, found again on this database
	$(call views_run,bump_sources,FLOW_SOURCES_DB=$(VIEWS_DB) FLOW_SOURCES_TOML=$(VIEWS_WORK)/power_sources.toml \
	    FLOW_SOURCES_BUMPS=$(VIEWS_WORK)/bumps.txt,bump_sources)
	cmp signoff/power_sources.toml $(VIEWS_WORK)/power_sources.toml \
	    || { echo "views: signoff/power_sources.toml does not match the grid of $(VIEWS_DB)"; exit 1; }

# Abstract, netlist with supplies, parasitics
	$(call views_run,views,VIEWS_BUMPS=$(VIEWS_WORK)/bumps.txt,views)
	python3 flow/views_lef.py --lef $(VIEWS_WORK)/julier_bb.raw.lef --outline $(VIEWS_WORK)/outline.txt \
	    --supply-pins $(VIEWS_WORK)/supply_pins.txt --out $(VIEWS_BUILD)/julier_bb.lef \
	    > $(VIEWS_BUILD)/logs/lef.log 2>&1 || { cat $(VIEWS_BUILD)/logs/lef.log; exit 1; }
	cat $(VIEWS_BUILD)/logs/lef.log

# Every feed point of the static drop inside a supply pin of its net
	python3 flow/views_feed_points.py --lef $(VIEWS_BUILD)/julier_bb.lef --sources signoff/power_sources.toml \
	    > $(VIEWS_BUILD)/logs/feed_points.log 2>&1 || { cat $(VIEWS_BUILD)/logs/feed_points.log; exit 1; }
	cat $(VIEWS_BUILD)/logs/feed_points.log

# Timing models, one corner and mode a session
	$(foreach file,$(VIEWS_MODELS),$(call views_run,views_timing,VIEWS_MODE=$(word 3,$(subst _, ,$(file))) \
	    CHECK_CORNER=$(call views_corner,$(file)),$(basename $(file))))

# At-speed capture reports, setup and hold at ss and hold at ff, and the
# scan enable margin at ss
	$(foreach corner,$(VIEWS_CORNERS),$(call views_run,views_reports,CHECK_CORNER=$(corner) \
	    CHECK_REPORTS=$(VIEWS_BUILD)/reports,capture_$(corner)))
	cat $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/reports/capture_%.rpt) $(VIEWS_BUILD)/reports/scan_enable_ss.rpt

# Constraints and manifest
	cp $(MODES:%=constraints/%.sdc) $(VIEWS_BUILD)/
	python3 flow/views_manifest.py --root $(VIEWS_BUILD) --out $(VIEWS_BUILD)/MANIFEST.tsv \
	    $(VIEWS_ENTRIES) --proved julier_bb.v=$(VIEWS_PROOF)

# ============================================================================
# Committed manifest
# ============================================================================
# doc/views_manifest.tsv holds the views of the committed sources, written
# by views-manifest; views-check builds the views again and fails on any
# file that differs from it, is missing or is not listed.
VIEWS_MANIFEST ?= doc/views_manifest.tsv

views-manifest: views
	python3 flow/views_check.py write --root $(VIEWS_BUILD) --out $(VIEWS_MANIFEST)

views-check: views
	python3 flow/views_check.py compare --root $(VIEWS_BUILD) --manifest $(VIEWS_MANIFEST)

.PHONY: views views-manifest views-check
