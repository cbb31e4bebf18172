# After the clock tree

# Lift the tree's fanout limit
# OpenSTA cannot unset a limit, so a value far above any net's fanout stands in for none.
set_max_fanout 100000 [current_design]

source $::env(FLOW_DIR)/scripts/clock_sinks.tcl

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/clock_balance.tcl
read_sdc $::env(DEWBERRY_SDC)
estimate_parasitics -placement
report_clock_latency -clocks {clk axi_clk}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the new nets' slew and capacitance
# The clock gates' copies share their original's enable, so a gate lane's enable net,
# which placement's repair saw with one load, reaches up to 51 copies across the SRAM
# band: in run pins it had 1.1 ns of slew at SS and failed setup by 65 ps, which timing
# repair alone left at -53 ps. repair_design buffers it like any other net; it leaves the
# clock nets alone.
repair_design_helper
estimate_parasitics -placement
report_worst_slack -max

# Repair setup and hold against them
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
