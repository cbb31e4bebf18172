# Hand-off views and their checks

# VIEWS_DB is the database the views are written from, and VIEWS_PARASITICS the source
# of its parasitics: extract (the routed database, the default), placement,
# global_routing or a SPEF file. VIEWS_DIR receives the views, and the sessions log
# under the flow variant VIEWS_VARIANT.
VIEWS_DB         ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(ECO_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_DIR        ?= build/views
VIEWS_VARIANT    ?= $(FLOW_VARIANT)_views
VIEWS_CORES      := 4
VIEWS_JOBS       := 4

VIEWS_OUT     := $(abspath $(VIEWS_DIR))
VIEWS_NAME    := dewberry_gru
VIEWS_SCRIPTS := $(addprefix flow/scripts/,write_views.tcl views_load.tcl views_liberty.tcl views_abstract.tcl port_arcs.tcl)
VIEWS_CORNERS := ss tt ff
CORNER_ss     := slow
CORNER_tt     := typical
CORNER_ff     := fast

# With extracted parasitics, each corner's model session writes its SPEF, and the later
# sessions and checks read it back.
VIEWS_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_OUT)/$(VIEWS_NAME)_$(1).spef,$(VIEWS_PARASITICS))

VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=$(VIEWS_CORES) run \
	VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(VIEWS_OUT)

VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_ABSTRACT := $(VIEWS_OUT)/$(VIEWS_NAME).lef $(VIEWS_OUT)/$(VIEWS_NAME).v $(VIEWS_OUT)/$(VIEWS_NAME)_pins.txt
VIEWS_SDC := $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc $(VIEWS_OUT)/$(VIEWS_NAME)_shift.sdc

.PHONY: views views-commit check-model check-pair check-crossing check-handoff

views: $(VIEWS_LIBERTY) $(VIEWS_ABSTRACT) $(VIEWS_SDC) $(VIEWS_OUT)/$(VIEWS_NAME).gds

$(VIEWS_OUT)/$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(CONSTRAINTS)
	@test -f $(VIEWS_DB) || { echo "no database $(VIEWS_DB)"; exit 1; }
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_model_$* \
	  VIEWS_STEP=model VIEWS_CORNER=$(CORNER_$*) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

$(VIEWS_ABSTRACT) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	@test -f $(VIEWS_DB) || { echo "no database $(VIEWS_DB)"; exit 1; }
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_abstract VIEWS_STEP=abstract

$(VIEWS_OUT)/$(VIEWS_NAME)_%.sdc: $(VIEWS_OUT)/$(VIEWS_NAME)_ss.lib $(VIEWS_SCRIPTS) $(CONSTRAINTS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_PARASITICS=$(call VIEWS_SPEF,ss)

$(VIEWS_OUT)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# Copy the views that are committed into views/
views-commit: $(VIEWS_LIBERTY) $(VIEWS_ABSTRACT) $(VIEWS_SDC)
	@mkdir -p views
	cp $(VIEWS_LIBERTY) $(VIEWS_SDC) $(VIEWS_OUT)/$(VIEWS_NAME).lef $(VIEWS_OUT)/$(VIEWS_NAME)_pins.txt views/

# Model error
# Each corner's model is held to the block's own timing at that corner. MOVE_ARC, given
# as PORT:PS, moves every value of one port's arcs in a copy of the models, to see the
# check fail.
check-model: $(VIEWS_LIBERTY)
	@failed=""; for corner in $(VIEWS_CORNERS); do \
	  case $$corner in ss) name=slow;; tt) name=typical;; ff) name=fast;; esac; \
	  if [ "$(VIEWS_PARASITICS)" = extract ]; then parasitics=$(VIEWS_OUT)/$(VIEWS_NAME)_$$corner.spef; \
	  else parasitics="$(VIEWS_PARASITICS)"; fi; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_models.tcl RUN_LOG_NAME_STEM=check_model_$$corner \
	    VIEWS_CORNER=$$name VIEWS_PARASITICS=$$parasitics MOVE_ARC="$(MOVE_ARC)" || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-model failed at:$$failed"; exit 1; fi; echo "check-model: all corners passed"

# Clock crossing
# Worst slack of the paths between clk and axi_clk at each corner, and the offset that
# the chip may leave between the two clock pins each way, confirmed on the timer.
# CROSSING_SHIFT (ps) moves both offsets before they are confirmed, to see the check fail.
check-crossing: $(VIEWS_LIBERTY)
	@failed=""; for corner in $(VIEWS_CORNERS); do \
	  case $$corner in ss) name=slow;; tt) name=typical;; ff) name=fast;; esac; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/report_crossing.tcl RUN_LOG_NAME_STEM=crossing_$$corner \
	    VIEWS_CORNER=$$name VIEWS_PARASITICS=$(VIEWS_PARASITICS) CROSSING_SHIFT="$(CROSSING_SHIFT)" || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-crossing failed at:$$failed"; exit 1; fi; echo "check-crossing: all corners passed"

# Pair check
# It needs no database and runs in sta. PAIR_CLOCK_OFFSET (ps) replaces the assumed
# clock arrival difference between the two engines, to see the check fail.
check-pair: $(VIEWS_OUT)/$(VIEWS_NAME)_ss.lib $(VIEWS_OUT)/$(VIEWS_NAME)_ff.lib $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc
	@failed=""; for corner in ss ff; do \
	  PAIR_CORNER=$$corner PAIR_CLOCK_OFFSET="$(PAIR_CLOCK_OFFSET)" VIEWS_DIR=$(VIEWS_OUT) DESIGN_NAME=$(VIEWS_NAME) \
	    sta -no_splash -exit scripts/check_pair.tcl 2>&1 | tee $(VIEWS_OUT)/check_pair_$$corner.log \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-pair failed at:$$failed"; exit 1; fi; echo "check-pair: both corners passed"

# Hand-off checks
# Each runs even when an earlier one failed, and the target fails if any did.
HANDOFF_CHECKS := check-pins check-chain check-model check-pair check-crossing

check-handoff:
	@failed=""; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; echo "hand-off checks: all passed"

# Sign-off builds the views before it compares the committed copies with them, and runs
# the hand-off checks, which include the pin and chain checks, with the block's own.
signoff-command: views
BLOCK_CHECKS := $(filter-out check-pins check-chain,$(BLOCK_CHECKS)) check-handoff
