# Clock tree settings

# The tree is built of SLVT BUFx12 and estimated on M5. Before it is built, each clock
# gets a root buffer at its pin, and every register and SRAM clock pin is put one leaf
# stage below the tree: clock gates are split into copies and free-running registers
# get leaf buffers, each driving a group of at most CLOCK_LEAF_FANOUT pins within
# CLOCK_LEAF_SPAN um (width plus height), and an SRAM with no clock gate of its own gets
# a leaf buffer at its pin (pre_cts.tcl). Each leaf driver is sized by its group's
# estimated load: pin capacitance plus a wire of the group's span, taken from the
# smallest size whose load limit (fF) covers it. The registers' gates and buffers are
# LVT; ICGx2 to ICGx5 share a 2.27 fF clock pin, so the small sizes cost the tree nothing
# more. Only an SRAM's gate, with its 25 fF clock pin, takes SLVT ICGx8DC, which keeps the
# SRAM clock pins from landing behind the registers (run `gating`: 354.7 ps on ICGx5).
# The builder then balances the leaf inputs. Afterwards the chains are ordered by leaf,
# early leaves are padded, late ones are counted, and axi_clk is delayed onto the clk
# mean (post_cts.tcl).
export PRE_CTS_TCL          = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_ROOT_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER   = BUFx4f_ASAP7_75t_SL
export CLOCK_GATE_SIZES     = ICGx2_ASAP7_75t_L:8 ICGx3_ASAP7_75t_L:12 ICGx4_ASAP7_75t_L:16 \
                              ICGx5_ASAP7_75t_L:24 ICGx8DC_ASAP7_75t_SL:1000
export CLOCK_LEAF_SIZES     = BUFx2_ASAP7_75t_L:8 BUFx3_ASAP7_75t_L:12 BUFx4_ASAP7_75t_L:16 \
                              BUFx5_ASAP7_75t_L:20 BUFx6f_ASAP7_75t_L:24 BUFx8_ASAP7_75t_L:32 \
                              BUFx10_ASAP7_75t_L:1000
export CLOCK_REGISTER_PIN_FF = 0.49
export CLOCK_MACRO_PIN_FF   = 25
export CLOCK_WIRE_FF_PER_UM = 0.17
export CLOCK_LEAF_FANOUT    = 16
export CLOCK_LEAF_SPAN      = 25
export CLOCK_EARLY_MARGIN   = 20
export CLOCK_LATE_MARGIN    = 35
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_SL
export CTS_BUF_DISTANCE     = 120
export CLOCK_TREE_FANOUT    = 8
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20

# CTS_ARGS takes the place of the settings above in the flow, so it repeats them. Only
# the nets below the root buffers get a tree. The builder counts the leaf drivers' inputs
# as macro sinks and clusters them eight at a time within 30 um.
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
