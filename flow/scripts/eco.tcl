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
  # Take back a round that makes hold fail outright
  # Hold between zero and the margin is left to the delay cells below.
  if {[worst_slack min] < 0.0 && [worst_slack min] < $hold} {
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

# Buffer the nets whose extracted slew is over the target
# The hold cells come after, since a slew buffer adds delay to its loads.
source $::env(FLOW_DIR)/scripts/eco_slew.tcl
set ::eco_slew_buffers [eco_repair_slew]
report_worst_slack -max
report_worst_slack -min
puts "eco: [llength $::eco_slew_buffers] slew buffers inserted"

# Put delay cells in front of failing hold endpoints
# Each endpoint below the hold margin gets the smallest cell of ECO_HOLD_CELLS that brings
# it to the margin, or the largest that keeps its setup margin, and later rounds chain
# another cell where one was not enough. An endpoint already short of setup is left alone.
# The cells get their final names here, since the resizer numbers the names it is given.
set hold_cells {}
foreach name $::env(ECO_HOLD_CELLS) {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 51 "eco: no hold cell $name in the libraries"
  }
  lappend hold_cells $name
}
unset_dont_use [get_lib_cells $hold_cells]

proc load_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc load_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list {} [get_full_name $pin]]
  }
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc insert_hold_cell {pin master name location} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pin \
    -buffer_name $name -net_name ${name}_net -location $location]]
  $inst rename $name
  [[$inst getFirstOutput] getNet] rename ${name}_net
  return $inst
}

# Take back a cell that the endpoint cannot afford
# Moving the load back leaves its net without the extracted wire, so later timing of
# that net sees pin loads alone.
proc remove_hold_cell {inst} {
  set input [[$inst getFirstInput] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set ports [$output getBTerms]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
}

set inserted 0
set skipped [dict create]
set ::eco_holds {}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set hold [worst_slack min]
  puts [format "eco: hold round %d, setup %.1f ps, hold %.1f ps, %d cells inserted" \
    $round [worst_slack max] $hold $inserted]
  if {$hold >= $hold_margin} {
    break
  }
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
  set round_inserted 0
  foreach pin_name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $pin_name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_margin} {
      continue
    }
    if {$setup < $setup_margin} {
      dict set skipped $pin_name $setup
      continue
    }
    set worst_setup [expr {min([worst_slack max], $setup_margin)}]
    set index 1
    while {[$block findInst eco_hold_$index] ne "NULL"} {
      incr index
    }
    set name eco_hold_$index
    set location [load_location $pin]
    set inst NULL
    set chosen {}
    foreach master $hold_cells {
      if {$inst eq "NULL"} {
        set inst [insert_hold_cell $pin $master $name $location]
      } else {
        $inst swapMaster [$db findMaster $master]
      }
      if {[get_property $pin slack_max] < $setup_margin || [worst_slack max] < $worst_setup} {
        if {$chosen eq {}} {
          remove_hold_cell $inst
        } else {
          $inst swapMaster [$db findMaster $chosen]
        }
        break
      }
      set chosen $master
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    if {$chosen eq {}} {
      dict set skipped $pin_name $setup
      continue
    }
    lappend ::eco_holds [list {*}[load_name $pin] $chosen $name {*}$location]
    puts [format "eco: %s before %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $chosen \
      $pin_name $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
    incr round_inserted
  }
  incr inserted $round_inserted
  if {$round_inserted == 0} {
    puts "eco: no endpoint left that a hold cell can mend"
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: $inserted hold cells inserted"
dict for {pin_name setup} $skipped {
  puts [format "eco: no setup room for a hold cell at %s, setup %.1f ps" $pin_name $setup]
}

# Write the changes for a session of their own
# Extraction drops the router's small patch shapes from the database in memory, so this
# session writes no database. eco_apply.tcl makes the same changes on the routed one.
# The list of nets that lost pin access belongs to the changes of the last session.
file delete $::env(RESULTS_DIR)/5_5_eco_access_nets.txt
set changes_file [open $::env(RESULTS_DIR)/5_4_eco_changes.tcl w]
foreach swap $::eco_swaps {
  puts $changes_file "swap_master $swap"
}
foreach buffer $::eco_slew_buffers {
  puts $changes_file [list slew_buffer {*}$buffer]
}
foreach hold $::eco_holds {
  puts $changes_file [list hold_cell {*}$hold]
}
close $changes_file
puts "eco: [llength $::eco_swaps] swaps, [llength $::eco_slew_buffers] slew buffers and [llength $::eco_holds] hold cells written"
