# dewberry_gru on asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = dewberry_gru
export DESIGN_NICKNAME = dewberry_gru
export PLATFORM        = asap7

# Sources and constraints
# VERILOG_FILES and VERILOG_INCLUDE_DIRS come from the root Makefile, which reads design.json.
export SDC_FILE     = $(FLOW_DIR)/constraints/dewberry_gru.sdc
export DEWBERRY_SDC = $(FLOW_DIR)/constraints/dewberry_gru.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners for repair and placement
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/eco.mk
