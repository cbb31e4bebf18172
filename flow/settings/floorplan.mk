# Floorplan settings

# The L is the rectangle OUTLINE_WIDTH x OUTLINE_HEIGHT less the frame DMA's notch, a
# quarter of the width by a third of the height at the south-east corner. The width is a
# multiple of 0.864 um and the height of 0.81 um, so the notch lies on the placement grid
# and on whole rows.
export OUTLINE_WIDTH  = 241.056
export OUTLINE_HEIGHT = 214.650
export CORE_MARGIN_X  = 1.080
export CORE_MARGIN_Y  = 1.080

# Utilization counts cells and SRAM footprints over the L-shaped core, with room for the
# hold buffers that the SRAM inputs will take.
export TARGET_UTILIZATION    = 54
export HOLD_BUFFER_ALLOWANCE = 4000

NOTCH_X      := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_WIDTH) * 3 / 4 }')
NOTCH_Y      := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_HEIGHT) / 3 }')
CORE_X1      := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_WIDTH) - $(CORE_MARGIN_X) }')
CORE_Y1      := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_HEIGHT) - $(CORE_MARGIN_Y) }')
CORE_NOTCH_X := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_WIDTH) * 3 / 4 - $(CORE_MARGIN_X) }')
CORE_NOTCH_Y := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_HEIGHT) / 3 + $(CORE_MARGIN_Y) }')

# Both areas are L-shaped polygons, counter-clockwise from the south-west corner.
export DIE_AREA  = 0 0 $(NOTCH_X) 0 $(NOTCH_X) $(NOTCH_Y) $(OUTLINE_WIDTH) $(NOTCH_Y) \
                   $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT) 0 $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(CORE_NOTCH_X) $(CORE_MARGIN_Y) \
                   $(CORE_NOTCH_X) $(CORE_NOTCH_Y) $(CORE_X1) $(CORE_NOTCH_Y) \
                   $(CORE_X1) $(CORE_Y1) $(CORE_MARGIN_X) $(CORE_Y1)

export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# Keep-out around each SRAM, for cells and rows
export MACRO_HALO        = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MAX_ROUTING_LAYER = M7
