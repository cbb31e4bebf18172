# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
# Both corners read the one rule set that the kit has.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Swap the cells of failing setup paths to the faster threshold voltage
# The ECO changes no connection and no footprint, since the flavours of a cell share
# their layout but for the implant, so the routing stands as it is. The resizer's own
# repair cannot serve here: on a routed database it calls the global router for every
# move and stops with a fault. Each round swaps the combinational cells of the failing
# paths and times again, and a round that breaks the hold margin is taken back.
proc worst_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set from $::env(ECO_VT_FROM)
set to $::env(ECO_VT_TO)
set swapped 0
set ::eco_swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d cells swapped" $round $setup $hold $swapped]
  if {$setup >= $setup_margin} {
    break
  }
  set changes {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || [dict exists $changes [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential] || [$master isBlock] || ![string match *$from $name]} {
        continue
      }
      set faster [$db findMaster "[string range $name 0 end-[string length $from]]$to"]
      if {$faster eq "NULL"} {
        continue
      }
      dict set changes [$inst getName] [list $inst $master]
      $inst swapMaster $faster
      lappend ::eco_swaps [list [$inst getName] [$faster getName]]
    }
  }
  if {[dict size $changes] == 0} {
    puts "eco: no cell left to swap on the failing paths"
    break
  }
  if {[worst_slack min] < $hold_margin && [worst_slack min] < $hold} {
    dict for {name change} $changes {
      lassign $change inst master
      $inst swapMaster $master
    }
    set ::eco_swaps [lrange $::eco_swaps 0 end-[dict size $changes]]
    puts "eco: round $round would break hold, taken back"
    break
  }
  incr swapped [dict size $changes]
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: $swapped cells swapped from $from to $to"

# Write the changes for a session of their own
# Extraction drops the router's small patch shapes from the database in memory, so this
# session writes no database. eco_apply.tcl makes the same changes on the routed one.
set changes_file [open $::env(RESULTS_DIR)/5_4_eco_changes.tcl w]
foreach swap $::eco_swaps {
  puts $changes_file "swap_master $swap"
}
close $changes_file
puts "eco: [llength $::eco_swaps] changes written"
