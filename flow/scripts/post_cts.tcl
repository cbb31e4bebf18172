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

# Repair setup and hold against them
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
