# Clock tree settings

# The tree is built of SLVT BUFx12 alone and estimated on M5. Before it is built, each
# clock gets a root buffer at its pin, the SRAM clock pins leave the clock, and every
# clock gate with more than CLOCK_GATE_FANOUT registers is split into compact copies
# that drive their registers directly (pre_cts.tcl). Afterwards the SRAMs get their
# own buffers, the chains are ordered by leaf, early leaves are padded, late ones are
# fed higher up, and axi_clk is delayed onto the clk mean (post_cts.tcl).
export PRE_CTS_TCL          = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_ROOT_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER   = BUFx4f_ASAP7_75t_SL
export CLOCK_GATE_CELL      = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_FANOUT    = 24
export CLOCK_EARLY_MARGIN   = 25
export CLOCK_LATE_MARGIN    = 35
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_SL
export CTS_BUF_DISTANCE     = 60
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20

# CTS_ARGS takes the place of the settings above in the flow, so it repeats them. Only
# the nets below the root buffers get a tree, so the split clock gates drive their
# registers without buffers and every branch has the same depth. Clock gates are
# clustered eight at a time within 30 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -clk_nets {clk_root axi_clk_root} \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -macro_clustering_size 8 \
                  -macro_clustering_max_diameter 30 \
                  -buf_list $(CTS_BUF_LIST)

# Port budgets count from the built tree, so the constraints are read again after it and
# timing repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
