# Placement settings

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scripts/test_enable_tree.tcl
export TEST_TREE_LEAF_BUFFER  = BUFx4f_ASAP7_75t_L
export TEST_TREE_UPPER_BUFFER = BUFx8_ASAP7_75t_L
export TEST_TREE_LEAF_FANOUT  = 32
export TEST_TREE_UPPER_FANOUT = 12
export TEST_TREE_SPAN         = 30
export PORT_BUFFER_SPAN       = 5

# Slew margin of every repair_design (placement, clock tree, global route), in percent
# of the 320 ps limit. Run pins met the limit on estimated wires and missed it by up to
# 7.7% once extracted: 36 pins at SS and 39 at FF on three wire-dominated nets.
export SLEW_MARGIN            = 20
