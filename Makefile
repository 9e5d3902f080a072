# ============================================================================
# Makefile  Julier-BB build, checks and sign-off
# ============================================================================

SHELL         := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG = signoff/julier_bb.toml

include flow/flow.mk
include flow/views.mk

# ============================================================================
# Model and unit tests
# ============================================================================
model:
	python3 model/selftest.py --require-exact
	python3 model/schedule.py
	python3 model/gen_cases.py --check
	python3 model/config.py --check

unit:
	tests/unit/smp/run.sh
	tests/unit/ctrl/run.sh
	tests/unit/core_dp/run.sh
	tests/unit/dft/run.sh
	tests/unit/sram/run.sh
	$(MAKE) -C tests/unit/fft test
	tests/unit/mutants/run.sh

# Proofs on the surviving mutants of the sign-off mutant check and on the
# context they need; a changed design is seen to fail in the same flow
.PHONY: proofs
proofs:
	tests/formal/run.sh

# ============================================================================
# Testbench
# ============================================================================
bench:
	tb/run_bench.sh

# Port-level cases of design faults, kept out of the sign-off list, at both
# grades
bench-faults: bench-faults-1125 bench-faults-1250

bench-faults-1125:
	RUNS=tb/fault_runs.txt BENCH_BUILD=build/tb/faults_1125 tb/run_bench.sh

bench-faults-1250:
	RUNS=tb/fault_runs.txt BENCH_BUILD=build/tb/faults_1250 BENCH_PERIOD_NS=0.800 \
	    BENCH_DEFINES=JULIER_TWO_SYMBOL_CYCLES=3472 tb/run_bench.sh

# ============================================================================
# Gate-level checks
# ============================================================================
# Scan shift through every chain, control outputs known after reset, and
# both clock controllers with the ring domain's clock, on the final netlist;
# gatesim-faults shows each of them failing on a broken netlist.
GATE_NETLIST ?= $(FLOW_BUILD)/final.v

gatesim:
	tools/gate_sim.sh scan $(GATE_NETLIST)
	tools/gate_sim.sh xcheck $(GATE_NETLIST)
	tools/gate_sim.sh occ $(GATE_NETLIST)

gatesim-faults:
	tests/gate/fault_runs.sh $(GATE_NETLIST)

# ============================================================================
# Sign-off
# ============================================================================
# Each grade's sign-off arguments (design description and grade) stand in
# flow/grade_$(GRADE).mk
SIGNOFF_ARGS = $(GRADE_SIGNOFF_ARGS)

function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench

# The RTL's function at the 1.25 GHz grade: bench, coverage and mutants at
# 800 ps with that grade's define, in a sign-off folder of its own
function-1250:
	signoff run $(SIGNOFF_CONFIG) -D design=design_1250.json -D grade=1250 \
	    --only design,bench,coverage,mutants --out build/signoff/julier_bb_1250

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $(FLOW_BUILD)/place.def

# Sign-off of the whole design from its sources: every stage that is out of
# date is rebuilt, the sign-off command runs, and then the project's own
# checks of the targets that it does not measure, each a make target named
# in SIGNOFF_SCRIPTS. Every part runs even when an earlier one fails.
# The scripts' make is called through SCRIPT_MAKE, so that make -n only
# prints this recipe.
SIGNOFF_SCRIPTS ?= check-routed check-faults gatesim gatesim-faults
# Three jobs keep a whole run within the memory of a 48 GB machine
SIGNOFF_JOBS    ?= 3
SIGNOFF_FLAGS   ?=
SCRIPT_MAKE      = $(MAKE) --no-print-directory

# A grade without a locked limits file is refused before anything is built
ifneq ($(GRADE_SIGNOFF_REFUSAL),)
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(error make signoff GRADE=$(GRADE) is refused: $(GRADE_SIGNOFF_REFUSAL))
endif
endif

signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(FLOW_BUILD)/synth.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do $(SCRIPT_MAKE) $$script || status=1; done; \
	exit $$status

# ============================================================================
# Timing by unit
# ============================================================================
# Failing setup and hold endpoints by unit, with worst and total negative
# slack, of each mode at SS and FF on CHECK_DB, one session for each
UNITS_REPORTS ?= $(CHECK_REPORTS)/units

define units_run
	$(FLOW_ENVIRONMENT) CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORTS=$(UNITS_REPORTS) \
	CHECK_MODE=$(1) CHECK_CORNER=$(2) $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) \
	flow/timing_units.tcl > $(UNITS_REPORTS)/units_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(UNITS_REPORTS)/units_$(1)_$(2).log; exit 1; }

endef

units:
	mkdir -p $(UNITS_REPORTS)
	$(foreach mode,$(MODES),$(foreach corner,$(PATHS_CORNERS),$(call units_run,$(mode),$(corner))))
	grep -h '^SUMMARY\|^UNIT' $(MODES:%=$(UNITS_REPORTS)/units_%_ss.rpt) $(MODES:%=$(UNITS_REPORTS)/units_%_ff.rpt)

# ============================================================================
# Layout picture
# ============================================================================
# The committed runs/layout.png is written by this target from the routed DEF.
PICTURE_DEF ?= $(FLOW_BUILD)/final.def

picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) \
	PICTURE_PNG=$(FLOW_BUILD)/reports/layout_full.png \
	openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	convert $(FLOW_BUILD)/reports/layout_full.png -resize 900x -colors 64 runs/layout.png

# Cells coloured by unit, SRAMs outlined and port groups on the edges,
# drawn from the routed DEF with the cell and SRAM abstracts
PICTURE_LEFS = $(GDS_LEFS)

picture-units: $(PICTURE_DEF)
	mkdir -p $(FLOW_BUILD)/reports
	python3 flow/picture_units.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
	    --mvg $(FLOW_BUILD)/reports/layout_units.mvg --raster $(FLOW_BUILD)/reports/layout_units.ppm
	convert mvg:$(FLOW_BUILD)/reports/layout_units.mvg -depth 8 -colors 128 runs/layout_units.png

# ============================================================================
# Generated document tables
# ============================================================================
# doc/pins.rst and doc/scan_chains.rst are written from the routed DEF and
# netlist and committed; doc-check fails where either differs from them.
DOC_DEF     ?= $(FLOW_BUILD)/final.def
DOC_NETLIST ?= $(FLOW_BUILD)/final.v

pins: $(DOC_DEF)
	python3 doc/gen_pins.py $(DOC_DEF) --out doc/pins.rst

chains: $(DOC_NETLIST)
	python3 doc/gen_chains.py $(DOC_NETLIST) --out doc/scan_chains.rst

doc-check: $(DOC_DEF) $(DOC_NETLIST)
	python3 doc/gen_pins.py $(DOC_DEF) --out doc/pins.rst --check
	python3 doc/gen_chains.py $(DOC_NETLIST) --out doc/scan_chains.rst --check

# ============================================================================
# Continuous integration
# ============================================================================
# Function, the port-level fault cases at both grades, the flow through
# global placement with its own checks, the equivalence of the placed
# netlist, the early constraint check, the floorplan targets and the
# grades' periods.
ci: model function bench-faults place equivalence early check-floorplan check-grades

.PHONY: units model unit bench bench-faults bench-faults-1125 bench-faults-1250 gatesim gatesim-faults function function-1250 early signoff picture picture-units \
        pins chains doc-check ci
