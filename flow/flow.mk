# ============================================================================
# flow.mk  Layout stages, each restarted when its inputs change
# ============================================================================

# Speed grade: its build folder, design description, core_clk period,
# utilization band and sign-off call stand in flow/grade_$(GRADE).mk
GRADE         ?= 1125
GRADES         = $(patsubst flow/grade_%.mk,%,$(wildcard flow/grade_*.mk))
ifneq ($(words $(GRADE)) $(filter $(GRADE),$(GRADES)),1 $(GRADE))
$(error GRADE is '$(GRADE)', not one of the grades $(GRADES) (flow/grade_GRADE.mk))
endif
include flow/grade_$(GRADE).mk

# Placement and repair results depend on the thread count, so it is fixed
FLOW_THREADS  := 6
ROUTE_THREADS := 8
SHELL         := /bin/bash
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PACKAGE       ?= rtl/julier_pkg.sv
RTL_FILES     ?= $(PACKAGE) $(sort $(wildcard rtl/lib/*.sv)) \
                 $(filter-out rtl/julier_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

# Every reader of an SDC reads the grade's file first, synthesis too
export FLOW_GRADE_SDC = $(CURDIR)/$(GRADE_SDC)

FLOW_ENVIRONMENT = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow \
                   FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v \
                   FLOW_SDC=$(CURDIR)/constraints/flow.sdc FLOW_GRADE_SDC=$(FLOW_GRADE_SDC) \
                   FLOW_UTILIZATION_TARGET=$(GRADE_UTILIZATION) \
                   FLOW_UTILIZATION_MARGIN=$(GRADE_UTILIZATION_MARGIN) \
                   FLOW_PACKAGE=$(abspath $(PACKAGE))

# ============================================================================
# Stage inputs
# ============================================================================
COMMON_INPUTS    = flow/flow.mk tools/tools.mk flow/setup.tcl flow/checks.tcl flow/reports.tcl \
                   $(GRADE_SDC) constraints/flow.sdc
INPUTS_synth     = $(RTL_FILES) tools/synth.tcl flow/flow.mk tools/tools.mk $(GRADE_SDC) constraints/flow.sdc
INPUTS_floorplan = $(FLOW_BUILD)/synth.v $(COMMON_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl
INPUTS_pdn       = $(FLOW_BUILD)/floorplan.odb $(COMMON_INPUTS) flow/pdn.tcl
INPUTS_place     = $(FLOW_BUILD)/pdn.odb $(COMMON_INPUTS) flow/place.tcl flow/scan_stitch.tcl \
                   flow/scan_domains.tcl $(PACKAGE)
INPUTS_cts       = $(FLOW_BUILD)/place.odb $(COMMON_INPUTS) flow/cts.tcl $(MODES:%=constraints/%.sdc)
INPUTS_route     = $(FLOW_BUILD)/cts.odb $(COMMON_INPUTS) flow/route.tcl
INPUTS_eco       = $(FLOW_BUILD)/route.odb $(COMMON_INPUTS) flow/eco.tcl $(MODES:%=constraints/%.sdc)
INPUTS_finish    = $(FLOW_BUILD)/route_eco.odb $(COMMON_INPUTS) flow/finish.tcl
INPUTS_gds       = $(FLOW_BUILD)/final.def flow/gds.py flow/flow.mk $(GDS_LEFS) $(GDS_CELLS)

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so make restarts from the first stage whose inputs
# differ in content, whatever their dates. The build folder is written as
# FLOW_BUILD, so that a checkout in another folder finds its stages current.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { echo "$(TOOL_VERSIONS)"; echo "$(RTL_FILES)"; \
	    sha256sum $(INPUTS_$*) | sed 's|  $(FLOW_BUILD)/|  FLOW_BUILD/|'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/pdn.inputs:       $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/place.inputs:     $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/cts.inputs:       $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/route.inputs:     $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/eco.inputs:       $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/finish.inputs:    $(FLOW_BUILD)/route_eco.odb
$(FLOW_BUILD)/gds.inputs:       $(FLOW_BUILD)/final.def

# ============================================================================
# Stages
# ============================================================================
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(synth_run)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call layout_run,floorplan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call layout_run,pdn)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call layout_run,place)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call layout_run,cts)

# Outputs of a failed routing stage are removed, so that the next call
# runs it again
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	rm -f $@
	$(call layout_run,route,$(ROUTE_THREADS))

# The last setup and hold misses on extracted wires are repaired on the
# routed database, and only the changed nets are routed again
$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/eco.inputs
	rm -f $@
	$(call layout_run,eco,$(ROUTE_THREADS))

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/finish.inputs
	rm -f $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v
	$(call layout_run,finish,$(ROUTE_THREADS))

# ============================================================================
# GDS
# ============================================================================
# KLayout streams the DEF and puts in the cells' layouts. The platform
# ships no layout of its SRAMs, which stay empty cells (black boxes).
GDS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(foreach macro,$(GDS_BLACK_BOXES),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS      = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BLACK_BOXES = fakeram_256x128 fakeram_256x64 fakeram7_256x32

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	rm -f $@
	$(GDS_PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --black-box $(GDS_BLACK_BOXES) --out $(FLOW_BUILD)/final.tmp.gds \
	    > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	mv $(FLOW_BUILD)/final.tmp.gds $@

# ============================================================================
# Routed layout picture
# ============================================================================
$(FLOW_BUILD)/reports/final.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/final.def \
	PICTURE_PNG=$(FLOW_BUILD)/reports/final_full.png \
	openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1
	convert $(FLOW_BUILD)/reports/final_full.png -resize 900x -colors 64 $@

# Each sign-off mode's constraints, read on the placed design
MODES = func shift capture

$(FLOW_BUILD)/place.modes: $(FLOW_BUILD)/place.odb flow/check_mode.tcl flow/checks.tcl \
                           flow/setup.tcl $(GRADE_SDC) $(MODES:%=constraints/%.sdc)
	$(foreach mode,$(MODES),$(call layout_check,$(mode)))
	touch $@

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.modes
cts:       $(FLOW_BUILD)/cts.odb
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/route_eco.odb
finish:    $(FLOW_BUILD)/final.odb
gds:       $(FLOW_BUILD)/final.gds
picture-final: $(FLOW_BUILD)/reports/final.png

# ============================================================================
# Checks
# ============================================================================
# Floorplan and scan targets, judged in OpenROAD on the placed DEF
FLOW_CHECK_DEF ?= $(FLOW_BUILD)/place.def

check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_ENVIRONMENT) FLOW_CHECK_DEF=$(FLOW_CHECK_DEF) \
	openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'; \
	exit $${PIPESTATUS[0]}

# ============================================================================
# Checks on the routed database
# ============================================================================
# Insertion delay and skew, SLVT share and utilization, and the at-speed
# capture timing of each fast domain, on final.odb with extracted wires
CHECK_DB         ?= $(FLOW_BUILD)/final.odb
CHECK_PARASITICS ?= extract
CHECK_REPORTS    ?= $(FLOW_BUILD)/reports
CHECK_FAULTS     ?= $(FLOW_BUILD)/faults
CHECK_THREADS    := 2

check-clocks:
	$(call check_run,check_clocks)

check-cells:
	$(call check_run,check_cells)

check-capture:
	$(call check_run,check_capture)

check-routed: check-clocks check-cells check-capture
	$(MAKE) check-floorplan FLOW_CHECK_DEF=$(FLOW_BUILD)/final.def

# Worst setup paths at ss and hold paths at ff of each domain in each
# mode, one session for each mode and corner, joined into paths.rpt
CHECK_CONSTRAINTS ?= $(CURDIR)/constraints
PATHS_CORNERS      = ss ff
PATHS_PARTS        = $(foreach mode,$(MODES),$(foreach corner,$(PATHS_CORNERS),$(CHECK_REPORTS)/paths_$(mode)_$(corner).rpt))

paths:
	rm -f $(CHECK_REPORTS)/paths.rpt $(PATHS_PARTS)
	$(foreach mode,$(MODES),$(foreach corner,$(PATHS_CORNERS),$(call paths_run,$(mode),$(corner))))
	PATHS_PARTS="$(PATHS_PARTS)" PATHS_REPORT=$(CHECK_REPORTS)/paths.rpt tclsh flow/report_paths.tcl
	cat $(CHECK_REPORTS)/paths.rpt

# floorplan_expect FAULT,TEXT: check_floorplan must fail on FAULT.def with
# the line FAIL TEXT
define floorplan_expect
	$(FLOW_ENVIRONMENT) FLOW_CHECK_DEF=$(CHECK_FAULTS)/$(1).def \
	openroad -exit -no_init flow/check_floorplan.tcl > $(CHECK_FAULTS)/reports/floorplan_$(1).log 2>&1; \
	test $$? -ne 0 && grep -q '^FAIL $(2)' $(CHECK_FAULTS)/reports/floorplan_$(1).log \
	|| { echo "check_floorplan did not fail on $(1).def with: $(2)"; exit 1; }
	echo "check_floorplan fails on $(1).def as it must"

endef

# paths_expect PART,TEXT: the join of the worst-path report must fail on the
# session report PART with TEXT
define paths_expect
	PATHS_PARTS=$(1) PATHS_REPORT=$(CHECK_FAULTS)/reports/paths_join.rpt \
	tclsh flow/report_paths.tcl > $(CHECK_FAULTS)/reports/paths_join.log 2>&1; \
	test $$? -ne 0 && grep -q '^report_paths: .*$(2)' $(CHECK_FAULTS)/reports/paths_join.log \
	|| { echo "the worst-path report did not fail on $(1) with: $(2)"; exit 1; }
	echo "the worst-path report fails on $(notdir $(1)) as it must"

endef

# Each check must fail on a faulty copy of the placement, the trial tree,
# the mode constraints or a session report, timed with placement estimates
# since neither database is routed. no_die, no_cells, clock_edge,
# setup_lost and paths_inf each drive one figure of a check to INF or NaN.
check-faults: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.odb
	$(call fault_build,chain,$(FLOW_BUILD)/place.odb,$(CHECK_FAULTS)/chain_over.def)
	$(call fault_build,sync_scanned,$(FLOW_BUILD)/place.odb,$(CHECK_FAULTS)/sync_scanned.def)
	$(call fault_build,no_die,$(FLOW_BUILD)/place.odb,$(CHECK_FAULTS)/no_die.def)
	$(call fault_build,slvt,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/slvt.odb)
	$(call fault_build,no_cells,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/no_cells.odb)
	$(call fault_build,clock_delay,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/clock_delay.odb)
	$(call fault_build,clock_open,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/clock_open.odb)
	$(call fault_build,clock_edge,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/clock_edge)
	$(call fault_build,setup_lost,$(FLOW_BUILD)/cts.odb,$(CHECK_FAULTS)/setup_lost)
	$(call fault_check,report_paths,$(FLOW_BUILD)/cts.odb,CHECK_MODE=func CHECK_CORNER=ss)
	$(call fault_build,paths_inf,$(CHECK_FAULTS)/reports/paths_func_ss.rpt,$(CHECK_FAULTS)/paths_inf/paths_func_ss.rpt)
	$(call floorplan_expect,chain_over,scan_chains.*holds 601 flops)
	$(call floorplan_expect,sync_scanned,scan_exempt.*is scanned)
	$(call floorplan_expect,no_die,aspect .*die width over height is NaN)
	$(call fault_expect,check_cells,$(CHECK_FAULTS)/slvt.odb,SLVT share)
	$(call fault_expect,check_cells,$(CHECK_FAULTS)/no_cells.odb,could not measure: SLVT share of logic cells is NaN)
	$(call fault_expect,check_clocks,$(CHECK_FAULTS)/clock_delay.odb,func core_clk skew)
	$(call fault_expect,check_clocks,$(CHECK_FAULTS)/clock_open.odb,1 registers reach no single functional clock)
	$(call fault_expect,check_clocks,$(FLOW_BUILD)/cts.odb,func core_clk: [0-9]* of [0-9]* sinks have no finite arrival,$(CHECK_FAULTS)/clock_edge)
	$(call fault_expect,check_capture,$(CHECK_FAULTS)/clock_open.odb,core_clk has 1 unconstrained endpoints)
	$(call fault_expect,check_capture,$(FLOW_BUILD)/cts.odb,core_clk: 1 of [0-9]* data pins with an arrival have no finite setup slack,$(CHECK_FAULTS)/setup_lost)
	$(call paths_expect,$(CHECK_FAULTS)/paths_inf/paths_func_ss.rpt,slack is INF)

# ============================================================================
# Grades
# ============================================================================
# Each grade's constraints give core_clk the period and target of its design
# description, which its sign-off call reads too
check-grades:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory check-grade GRADE=$(grade) &&) true

check-grade:
	python3 flow/check_grade.py --grade $(GRADE) --sdc $(GRADE_SDC) --design $(GRADE_DESIGN) \
	    --signoff $(SIGNOFF_CONFIG) --signoff-args "$(GRADE_SIGNOFF_ARGS)"

# ============================================================================
# Constraints dump
# ============================================================================
# The constraints of each mode and of the flow, for each grade, as the
# timer reads them on CHECK_DB, written sorted into
# CONSTRAINTS_DUMP/GRADE/MODE.sdc, so that two dumps compare line by line.
# DUMP_CONSTRAINTS moves the mode files, and the grade none reads them
# without a grade file, as files written before the grades were.
CONSTRAINTS_DUMP ?= $(FLOW_BUILD)/constraints_dump
DUMP_CONSTRAINTS ?= $(CURDIR)/constraints
DUMP_GRADES      ?= $(GRADES)
DUMP_MODES       ?= $(MODES) flow

# dump_run MODE,GRADE: one session a mode, the log kept beside its dump
define dump_run
	mkdir -p $(CONSTRAINTS_DUMP)/$(2)
	$(call layout_script,constraints_dump,CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    CHECK_REPORTS=$(CONSTRAINTS_DUMP)/$(2) DUMP_MODE=$(1) DUMP_GRADE=$(2) \
	    DUMP_SDC="$(if $(filter none,$(2)),,$(CURDIR)/constraints/grade_$(2).sdc) $(DUMP_CONSTRAINTS)/$(1).sdc" \
	    DUMP_OUT=$(CONSTRAINTS_DUMP)/$(2)/$(1).sdc)
	cp $(FLOW_BUILD)/logs/constraints_dump.log $(CONSTRAINTS_DUMP)/$(2)/$(1).log

endef

constraints-dump:
	$(foreach grade,$(DUMP_GRADES),$(foreach mode,$(DUMP_MODES),$(call dump_run,$(mode),$(grade))))

# ============================================================================
# Bump feed points
# ============================================================================
# signoff/power_sources.toml is generated from the grid of the final
# database; the target rewrites it, and a changed file must be committed.
sources: $(FLOW_BUILD)/final.odb flow/bump_sources.tcl
	$(call layout_script,bump_sources,FLOW_SOURCES_DB=$(FLOW_BUILD)/final.odb FLOW_SOURCES_TOML=$(CURDIR)/signoff/power_sources.toml)

FORCE:
.PHONY: synth floorplan pdn place cts route eco finish gds picture-final check-floorplan \
        check-clocks check-cells check-capture check-routed check-faults paths check-grades \
        check-grade constraints-dump sources FORCE
