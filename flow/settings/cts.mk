# Clock tree settings

# Port budgets count from the built tree, so the constraints are read again after it and
# timing repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
