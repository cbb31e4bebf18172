# Clock tree settings

# The tree is built of BUFx12 alone and estimated on M5. The SRAM clock pins leave the
# tree while it is built and are hung on its leaves afterwards, and clock gates with more
# than CLOCK_GATE_FANOUT registers are split first (pre_cts.tcl).
export PRE_CTS_TCL          = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_GATE_FANOUT    = 64
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export CTS_BUF_DISTANCE     = 60
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20

# CTS_ARGS takes the place of the settings above in the flow, so it repeats them. Level
# balancing puts the free-running registers as deep as the gated ones, which took the
# skew from 355 to 208 ps on the first netlist before the gates were split.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -buf_list $(CTS_BUF_LIST)

# Port budgets count from the built tree, so the constraints are read again after it and
# timing repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
