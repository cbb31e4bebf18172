# dewberry_gru build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 8
# Release 1.3: release 1.1's RTL with the patches of eco/saturation and eco/release13,
# applied to a copy in build/eco/src (make eco-sources), laid out by a run of its own
FLOW_VARIANT ?= release13
DESIGN_JSON  ?= eco/design.json

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/dewberry_gru/$(FLOW_VARIANT)
LOGS      := $(WORK_HOME)/logs/asap7/dewberry_gru/$(FLOW_VARIANT)
REPORTS   := $(WORK_HOME)/reports/asap7/dewberry_gru/$(FLOW_VARIANT)
HANDOFF   := $(WORK_HOME)/dewberry_gru

# Sources from design.json
RTL_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin, and SDF* and ICG* are only kept out of mapping and resizing:
# scan flops are swapped in after the floorplan and clock gates come from the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone. Repair moves critical cells to SLVT later, which keeps
# SLVT well under the specification's share of cells.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE))"

CONSTRAINTS     := flow/constraints/dewberry_gru.sdc
SYNTH_SETTINGS  := flow/config.mk flow/settings/synth.mk
FLOOR_SETTINGS  := flow/settings/floorplan.mk $(wildcard flow/scripts/outline.tcl flow/scripts/scan_replace.tcl \
	flow/scripts/macros.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl)
PLACE_SETTINGS  := flow/settings/place.mk flow/scripts/scan_stitch.tcl
RESIZE_SETTINGS := flow/scripts/test_enable_tree.tcl

.PHONY: synth floorplan place detailed-place ci-flow ci-checks ci-checks-func ci-checks-shift check-floorplan timing-report early clean-flow

# Stage stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change,
# so a new checkout, whose files all have new dates, reuses the databases in build/.
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
STAGE_INPUTS_synth     = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SETTINGS)
STAGE_INPUTS_floorplan = $(CONSTRAINTS) $(FLOOR_SETTINGS)
STAGE_INPUTS_place     = $(PLACE_SETTINGS)
STAGE_INPUTS_resize    = $(RESIZE_SETTINGS)

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

.PHONY: FORCE
FORCE:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
detailed-place: $(RESULTS)/3_place.odb

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	@echo "synth: $(words $(RTL_FILES)) source files"
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/1_2_yosys.v $(HANDOFF)/synth.v
	@grep -A3 "Chip area for top module" $(REPORTS)/synth_stat.txt | head -4 || true

# Floorplan, macros, taps and grid, restarted whenever the constraints change
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	cp $(CONSTRAINTS) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# Global placement, with the pins placed in the floorplan
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/3_3_place_gp.odb $(HANDOFF)/placed.odb

# Resizing and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/resize.md5
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Flow checks on the placed database, which they never rebuild
# The constraints are read in each mode. In shift, OpenSTA passes no edge through a clock
# gate whose test enable is held high, so only func is held to endpoint coverage here.
ci-checks: ci-checks-func ci-checks-shift

ci-checks-func ci-checks-shift: ci-checks-%:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "no placed database: run make place"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* SIGNOFF_MODE=$*

# CHECK_STAGE=detailed judges the legal placement of make detailed-place instead.
CHECK_STAGE ?= global
CHECK_DB_global   := $(RESULTS)/3_3_place_gp.odb
CHECK_DB_detailed := $(RESULTS)/3_place.odb

check-floorplan:
	@test -f $(CHECK_DB_$(CHECK_STAGE)) || { echo "no database $(CHECK_DB_$(CHECK_STAGE))"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(CHECK_STAGE) \
	  CHECK_DB=$(CHECK_DB_$(CHECK_STAGE)) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=$(CHECK_STAGE)

# Worst paths at SS after global placement
timing-report:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "no placed database: run make place"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=timing_placed \
	  REPORT_DB=$(RESULTS)/3_3_place_gp.odb

ci-flow: place
	$(MAKE) --no-print-directory ci-checks check-floorplan

early:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "no placed database: run make place"; exit 1; }
	signoff run signoff/dewberry_gru.toml --early $(HANDOFF)/placed.odb

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/dewberry_gru/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/dewberry_gru/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/dewberry_gru/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/dewberry_gru/$(FLOW_VARIANT)

# Continuous integration
# The function checks and the layout run side by side, and so do the checks on the placed
# database, which only read it. Each fails the target on its own.
.PHONY: ci ci-function ci-units ci-layout model-check

model-check:
	python3 tests/model_selftest.py
	python3 model/tables.py --check

ci-units:
	bash tests/unit/datapath/run.sh
	bash tests/unit/io/run.sh

ci-function: model-check ci-units eco-cases
	signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage

ci-layout: place
	$(MAKE) --no-print-directory ci-checks check-floorplan early

ci:
	$(MAKE) --no-print-directory -j6 --output-sync=target ci-function ci-layout ci-eco

# The unit bench of SATURATED in the patched register file, and the row of eight engines
# that must keep every weight word at the stall rule, where release 1.2 must lose some
.PHONY: ci-eco eco-unit eco-stall-row eco-release12-runs
ci-eco: eco-unit eco-stall-row eco-release12-runs

eco-unit: eco-sources
	bash eco/saturation/unit.sh

eco-stall-row: eco-sources
	bash eco/release13/stall_row.sh

# The bench runs sizeblock and stepend must fail on release 1.2's RTL and pass on release 1.3's
eco-release12-runs: eco-cases
	bash eco/release13/release12.sh

# Clock tree, routing, ECO and the final database
# Each stage restarts when its own inputs change. The ECO stage reads the routed database
# of the variant and writes the variant ECO_VARIANT, from which the GDS is made. Its apply
# session routes the hold cells with the router's thread count, and runs again while it
# leaves 5_5_eco_retry behind (DRT-1231, up to ECO_ROUTE_ATTEMPTS).
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/dewberry_gru/$(ECO_VARIANT)
STAGE_INPUTS_cts    = $(CONSTRAINTS) flow/settings/cts.mk $(wildcard flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/clock_sinks.tcl flow/scripts/scan_order.tcl)
STAGE_INPUTS_groute = flow/settings/route.mk
STAGE_INPUTS_eco    = flow/scripts/eco.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_cuts.tcl flow/scripts/eco_apply.tcl flow/settings/eco.mk
STAGE_INPUTS_final  = flow/scripts/final_report.tcl

.PHONY: cts groute route eco final

cts: $(RESULTS)/4_cts.odb
groute: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/5_route.odb
final: $(ECO_RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.md5
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/groute.md5
	$(ORFS) do-5_1_grt

# Detailed routing takes most of the run, so it gets more threads. The count is fixed,
# since the router's result depends on it.
ROUTE_CORES := 12

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.md5
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_in.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_in.sdc
	cp $(REPORTS)/5_route_drc.rpt $(ECO_RESULTS)/5_route_in_drc.rpt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_access_nets.txt $(ECO_RESULTS)/5_5_eco_retry $(ECO_RESULTS)/5_5_eco_swaps_only
	attempt=1; until $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_apply_$$attempt; do test -f $(ECO_RESULTS)/5_5_eco_retry || break; attempt=$$((attempt + 1)); done
	@# A failed hold-cell route falls back to the swaps alone, marked by 5_5_eco_swaps_only
	test -f $(ECO_RESULTS)/5_route.odb || { echo "eco: hold cells failed to route; applying the swaps alone"; \
	  touch $(ECO_RESULTS)/5_5_eco_swaps_only; $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply_swaps ECO_SKIP_HOLD_CELLS=1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_report.tcl RUN_LOG_NAME_STEM=6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(HANDOFF)/

# The block's own checks
# CHECK_DB names the database to judge, by default the final one if it exists and else
# the latest of the variant. The limits can be given on the command line to see a check
# fail.
LATEST_DB = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb \
	$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.odb))
CHECK_DB ?= $(LATEST_DB)
CHECK_LIMITS = $(if $(INSERTION_LIMIT),INSERTION_LIMIT=$(INSERTION_LIMIT)) $(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)) \
	$(if $(SLVT_LIMIT),SLVT_LIMIT=$(SLVT_LIMIT)) $(if $(SETUP_LIMIT),SETUP_LIMIT=$(SETUP_LIMIT)) \
	$(if $(HOLD_LIMIT),HOLD_LIMIT=$(HOLD_LIMIT)) $(if $(FINAL_LIMIT),FINAL_UTILIZATION_LIMIT=$(FINAL_LIMIT))

.PHONY: check-clock check-groute check-vt check-utilization check-pins check-chain check-xprop checks-after-place

check-clock:
	@test -n "$(CHECK_DB)" && test -f "$(CHECK_DB)" || { echo "no database to check in $(RESULTS)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock CORNERS=slow \
	  CHECK_DB=$(CHECK_DB) $(CHECK_LIMITS)

check-groute:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "no global route: run make groute"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_groute.tcl RUN_LOG_NAME_STEM=check_groute \
	  CHECK_DB=$(RESULTS)/5_1_grt.odb GROUTE_LOG=$(LOGS)/5_1_grt.log $(CHECK_LIMITS)

check-vt:
	@test -n "$(CHECK_DB)" && test -f "$(CHECK_DB)" || { echo "no database to check in $(RESULTS)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt CHECK_DB=$(CHECK_DB) $(CHECK_LIMITS)

check-utilization:
	@test -n "$(CHECK_DB)" && test -f "$(CHECK_DB)" || { echo "no database to check in $(RESULTS)"; exit 1; }
	@test -f $(RESULTS)/2_floorplan.odb || { echo "no floorplan in $(RESULTS)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization \
	  FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb CHECK_DB=$(CHECK_DB) $(CHECK_LIMITS)

# The pin offsets and the notch are part of the floorplan check.
check-pins:
	@test -n "$(CHECK_DB)" && test -f "$(CHECK_DB)" || { echo "no database to check in $(RESULTS)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_pins \
	  CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=detailed

# RTL_SIM_DESIGN and RTL_SIM_OUT run them on another RTL, in a folder of its own.
check-chain:
	RTL_SIM_DESIGN=$(RTL_SIM_DESIGN) RTL_SIM_OUT=$(RTL_SIM_OUT) bash scripts/rtl_sim.sh chain $(SIM_ARGS)

check-xprop:
	RTL_SIM_DESIGN=$(RTL_SIM_DESIGN) RTL_SIM_OUT=$(RTL_SIM_OUT) bash scripts/rtl_sim.sh xprop $(SIM_ARGS)

# Scan shift simulation of the final netlist
# SCAN_NETLIST names another netlist and SCAN_DB a database to write one from. SCAN_ARGS
# passes options such as --length 5=1000, which expects the wrong length to see the check fail.
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
RTL_SIM_DESIGN ?= $(DESIGN_JSON)
RTL_SIM_OUT    ?= build/checks/rtl_sim
SCAN_OUT       ?= build/scan

.PHONY: check-scan
check-scan:
	SCAN_OUT=$(SCAN_OUT) bash scripts/scan_shift.sh $(if $(SCAN_DB),--database $(SCAN_DB),--netlist $(SCAN_NETLIST)) $(SCAN_ARGS)

checks-after-place: check-vt check-utilization check-pins check-chain check-xprop

# Sign-off
# Every stage whose inputs changed is rebuilt down to the GDS. The hand-off views are built
# first, VIEWS_JOBS sessions side by side; a view that fails there is tried again by
# signoff-command, which then fails with it. The sign-off command and each of the block's
# own checks then run, each even when an earlier one failed, and the target fails if any did.
BLOCK_CHECKS := check-xprop check-chain check-scan check-utilization check-vt check-clock check-pins

.PHONY: signoff signoff-command block-checks

signoff: final
	-$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-command block-checks CHECK_DB=$(ECO_RESULTS)/6_final.odb

signoff-command: eco-cases
	signoff run signoff/dewberry_gru.toml $(SIGNOFF_ARGS)

block-checks:
	@failed=""; for check in $(BLOCK_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(CHECK_DB) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "block checks failed:$$failed"; exit 1; fi; echo "block checks: all passed"

# Power by group and by unit on the workload
# Reads the final database, the TT parasitics and the workload's pin activity that the
# sign-off command's power check left in its folder, and writes each instance's power
# (instances.tsv), the group and unit tables (groups.md) and the SRAM, clock gate and
# ungated register tables (activity.md). With POWER_SPEF= and another POWER_ODB it
# estimates an unrouted database from its placement.
POWER_FROM     ?= build/signoff/dewberry_gru
POWER_ODB      ?= $(POWER_FROM)/layout/final.odb
POWER_SPEF     ?= $(POWER_FROM)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_FROM)/activity/activity.tcl
POWER_OUT      ?= build/power
WORKLOAD_CYCLE_NS := 0.888

.PHONY: power-report
power-report:
	mkdir -p $(POWER_OUT)
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_OUT)/instances.tsv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl > $(POWER_OUT)/split.log 2>&1 && \
	  grep -q '^power_split: [0-9]* instances' $(POWER_OUT)/split.log || { tail -5 $(POWER_OUT)/split.log; exit 1; }
	python3 scripts/power_groups.py $(POWER_OUT)/instances.tsv signoff/dewberry_gru.limits.toml > $(POWER_OUT)/groups.md
	python3 scripts/power_activity.py $(POWER_OUT)/instances.tsv $(POWER_ACTIVITY) $(WORKLOAD_CYCLE_NS) > $(POWER_OUT)/activity.md
	cat $(POWER_OUT)/groups.md

# Deck coverage
# The drc check draws 110 of the die's 550 windows; --seed draws others. Each seed of
# DECK_SEEDS runs the check on the final GDS with its own --out under DECK_OUT, DECK_RUNS
# side by side at DECK_JOBS threads each (about 45 minutes a seed at 3 threads), unless
# it passed before on a GDS of the same SHA-1. scripts/drc_windows.py then lists the
# windows that the sign-off run's own draw (DECK_FROM) and each seed judged, their markers
# outside the stock rules, and the windows that none judged with the placed cells in them.
# The seeds were picked, one by one for the most windows added, from probes of seeds 4 and
# 16 to 60 on release 1.1's GDS (scripts/drc_probe.sh, runs/deck_coverage.rst). The
# target fails if any seed's check fails or cannot run.
DECK_SEEDS ?= 16 40 21 19 34 35 37 32 27 24 41 47 49 25 18 31 33 4 22 28 29 39 43 44 45 50 57 59 60
DECK_JOBS  ?= 3
DECK_RUNS  ?= 5
DECK_OUT   ?= build/deck
DECK_FROM  ?= build/signoff/dewberry_gru

.PHONY: deck-coverage
deck-coverage: final
	bash scripts/deck_coverage.sh $(DECK_OUT) $(DECK_FROM) $(DECK_JOBS) $(DECK_RUNS) $(DECK_SEEDS)

include mk/handoff.mk

# Release sources
# Release 1.1's RTL, model, generator and testbench stay as they are. Release 1.2's
# saturation status (eco/saturation) and release 1.3's changes (eco/release13) are patches,
# applied in that order, each folder in name order, to a copy.
# The copy is made again only when a patch or a source file is newer than it, so that a
# run that reads it is never left without its files.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/saturation/*.patch)) $(sort $(wildcard eco/release13/*.patch))
# Python's byte-code caches are left out, since every run of the model writes them
ECO_COPIED  := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' 2>/dev/null)

.PHONY: eco-sources eco-cases
eco-sources: $(ECO_SRC)/.applied
eco-cases: $(ECO_SRC)/.generated

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Case files of the patched generator, which must write release 1.1's own cases unchanged
$(ECO_SRC)/.generated: $(ECO_SRC)/.applied
	cd $(ECO_SRC) && python3 tests/gen_cases.py
	@for file in tests/cases/*.hex; do cmp -s $$file $(ECO_SRC)/$$file || { echo "eco-cases: $$file changed"; exit 1; }; done
	touch $@

# The synthesis of release 1.3 reads the patched copy
$(STAMPS)/synth.md5: $(ECO_SRC)/.applied
