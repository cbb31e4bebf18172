# Routing settings

# Signals route on M1 to M7 (MAX_ROUTING_LAYER in the floorplan settings), and M8 and M9
# carry only the grid. Global routing repairs slew, setup and hold with its own parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Largest cell and SRAM area over the L-shaped core after routing, in percent
export FINAL_UTILIZATION_LIMIT = 70
