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
    $(foreach mode,$(MODES),--entry '$(mode).sdc|$(GRADE_SDC) and constraints/$(mode).sdc|-|$(mode)') \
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
	$(foreach mode,$(MODES),{ echo "# $(mode).sdc of the $(GRADE) grade: $(GRADE_SDC) and constraints/$(mode).sdc, joined by make views"; \
	    cat $(GRADE_SDC) constraints/$(mode).sdc; } > $(VIEWS_BUILD)/$(mode).sdc;)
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

# ============================================================================
# Faulty inputs
# ============================================================================
# Each check of the views must fail on a bad input made from the built
# views, the feed points or the capture constraints.
VIEWS_FAULTS ?= $(dir $(FLOW_BUILD))views_faults

# views_expect COMMAND,NAME,TEXT: COMMAND must fail and print TEXT, with
# its output in VIEWS_FAULTS/NAME.log
define views_expect
	$(1) > $(VIEWS_FAULTS)/$(2).log 2>&1; test $$? -ne 0 && grep -qF '$(3)' $(VIEWS_FAULTS)/$(2).log \
	    || { tail -20 $(VIEWS_FAULTS)/$(2).log; echo "views-faults: $(2) does not fail with: $(3)"; exit 1; }
	grep -F '$(3)' $(VIEWS_FAULTS)/$(2).log
	echo "views-faults: $(2) fails as it must"

endef

# The worst capture setup endpoint of core_clk in run 022, taken out of
# every path group by a false path
VIEWS_UNTIMED = u_eq.g_lane[1].u_ramp_k3.partial_high[22]$$_DFF_P_/D

views-faults:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/untimed

# A feed point over the SRAM row, between the first two FFT SRAMs, moved
# 4 um north, off its bump's pad but still on its strap
	sed 's/^    \["M9", 138.580, 136.984\],$$/    ["M9", 138.580, 140.984],/' signoff/power_sources.toml \
	    > $(VIEWS_FAULTS)/power_sources_moved.toml
	! cmp -s signoff/power_sources.toml $(VIEWS_FAULTS)/power_sources_moved.toml
	$(call views_expect,python3 flow/views_feed_points.py --lef $(VIEWS_BUILD)/julier_bb.lef \
	    --sources $(VIEWS_FAULTS)/power_sources_moved.toml,feed_points_moved,lies in no M9 pin shape of VDD)

# The committed manifest with the LEF one byte longer
	awk -F '\t' -v OFS='\t' '$$1 == "julier_bb.lef" { $$5 = $$5 + 1 } { print }' $(VIEWS_MANIFEST) \
	    > $(VIEWS_FAULTS)/manifest_row.tsv
	! cmp -s $(VIEWS_MANIFEST) $(VIEWS_FAULTS)/manifest_row.tsv
	$(call views_expect,python3 flow/views_check.py compare --root $(VIEWS_BUILD) \
	    --manifest $(VIEWS_FAULTS)/manifest_row.tsv,manifest_row,changed: julier_bb.lef: bytes)

# The committed manifest without the netlist with supplies, which is then
# an extra file of the build
	grep -v -P '^julier_bb\.pg\.v\t' $(VIEWS_MANIFEST) > $(VIEWS_FAULTS)/manifest_extra.tsv
	! cmp -s $(VIEWS_MANIFEST) $(VIEWS_FAULTS)/manifest_extra.tsv
	$(call views_expect,python3 flow/views_check.py compare --root $(VIEWS_BUILD) \
	    --manifest $(VIEWS_FAULTS)/manifest_extra.tsv,manifest_extra,extra: julier_bb.pg.v)

# A copy of the built views, as links, with one byte of a report changed
# and one timing model gone
	cp -rs $(abspath $(VIEWS_BUILD)) $(VIEWS_FAULTS)/built
	rm $(VIEWS_FAULTS)/built/reports/capture_ff.rpt $(VIEWS_FAULTS)/built/julier_bb_func_ff.lib
	sed '1s/^c/C/' $(VIEWS_BUILD)/reports/capture_ff.rpt > $(VIEWS_FAULTS)/built/reports/capture_ff.rpt
	! cmp -s $(VIEWS_BUILD)/reports/capture_ff.rpt $(VIEWS_FAULTS)/built/reports/capture_ff.rpt
	$(call views_expect,python3 flow/views_check.py compare --root $(VIEWS_FAULTS)/built \
	    --manifest $(VIEWS_MANIFEST),manifest_built,changed: reports/capture_ff.rpt: sha256)
	grep -F 'missing: julier_bb_func_ff.lib' $(VIEWS_FAULTS)/manifest_built.log

# Capture reports at ss with a judged slack made infinite
	{ cat constraints/capture.sdc; echo 'set_false_path -setup -to [get_pins {$(VIEWS_UNTIMED)}]'; } \
	    > $(VIEWS_FAULTS)/untimed/capture.sdc
	$(call views_expect,$(call views_fault_run,views_reports,CHECK_CORNER=ss \
	    CHECK_CONSTRAINTS=$(VIEWS_FAULTS)/untimed),untimed_ss,MISS core_clk has 1 endpoints with an arrival and no finite setup slack at ss)

.PHONY: views views-manifest views-check views-faults
