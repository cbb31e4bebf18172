# Final database, netlist, DEF and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Connect the supplies of every cell added since the grid
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Drop the routing obstructions for the DEF
# The flow's own final report deletes every obstruction and stops on the ones that the
# L-shaped die reserves over the notch, so those stay.
set block [ord::get_db_block]
set deleted 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
}
puts "final_report: deleted $deleted routing obstructions"

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extract and time with the block's constraints
# The SPEF is read for each corner, since one read leaves the fast corner's hold a few ps
# away from the sign-off timing.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_cell_usage
