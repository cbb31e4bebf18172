# Constraints after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from
# the mean clock arrival at the registers, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
