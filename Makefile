# dewberry_gru build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    := 8
FLOW_VARIANT ?= base
DESIGN_JSON  ?= design.json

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

.PHONY: synth floorplan place detailed-place ci-flow ci-checks check-floorplan timing-report early clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
detailed-place: $(RESULTS)/3_place.odb

# Synthesis
$(RESULTS)/1_synth.odb: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SETTINGS)
	@echo "synth: $(words $(RTL_FILES)) source files"
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/1_2_yosys.v $(HANDOFF)/synth.v
	@grep -A3 "Chip area for top module" $(REPORTS)/synth_stat.txt | head -4 || true

# Floorplan, macros, taps and grid, restarted whenever the constraints change
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(CONSTRAINTS) $(FLOOR_SETTINGS)
	cp $(CONSTRAINTS) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# Global placement, with the pins placed in the floorplan
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SETTINGS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/3_3_place_gp.odb $(HANDOFF)/placed.odb

# Resizing and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Flow checks on the placed database, which they never rebuild
# The constraints are read in each mode. In shift, OpenSTA passes no edge through a clock
# gate whose test enable is held high, so only func is held to endpoint coverage here.
ci-checks:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "no placed database: run make place"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func SIGNOFF_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift SIGNOFF_MODE=shift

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
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory check-floorplan

early:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "no placed database: run make place"; exit 1; }
	signoff run signoff/dewberry_gru.toml --early $(HANDOFF)/placed.odb

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/dewberry_gru/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/dewberry_gru/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/dewberry_gru/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/dewberry_gru/$(FLOW_VARIANT)
