# ECO changes on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
set block [ord::get_db_block]

# Swap the masters that the ECO session chose
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 50 "eco: cannot swap $name to $master"
  }
  $inst swapMaster $new_master
}

# Collect the hold cells, which go in once the router is ready
set ::hold_cells {}
proc hold_cell {inst_name term_name master name x y} {
  lappend ::hold_cells [list $inst_name $term_name $master $name $x $y]
}
# Collect the slew buffers, which go in ahead of the hold cells, in the order in which
# the ECO session put them in
set ::slew_buffers {}
proc slew_buffer {master name x y loads} {
  lappend ::slew_buffers [list $master $name $x $y $loads]
}
source $::env(RESULTS_DIR)/5_4_eco_changes.tcl
puts "eco: [llength $::slew_buffers] slew buffers and [llength $::hold_cells] hold cells to insert"

# Find the V1 conflicts at cell pins on the routed database
source $::env(FLOW_DIR)/scripts/eco_cuts.tcl
set cut_spacing [expr {round($::env(ECO_CUT_SPACING) * [$block getDbUnitsPerMicron] / 1000.0)}]
set ::cut_conflicts [eco_cut_conflicts $cut_spacing]
foreach conflict $::cut_conflicts {
  lassign $conflict net_name inst_name cell routed distance
  puts [format "eco: V1 of %s %.1f nm from the cut of %s" $net_name [expr {$distance * 1000.0 / [$block getDbUnitsPerMicron]}] $inst_name]
}

# Apply the swaps alone
# When the hold cells could not be routed within the router's passes, the stage applies
# the threshold-voltage swaps alone, which need no routing, so that the run still reaches
# its sign-off and the hold endpoints show there as misses.
if {[info exists ::env(ECO_SKIP_HOLD_CELLS)] && $::env(ECO_SKIP_HOLD_CELLS) eq "1"} {
  puts "eco: WARNING [llength $::slew_buffers] slew buffers and [llength $::hold_cells] hold cells left out, since their route failed; the swaps alone are applied"
  set ::slew_buffers {}
  set ::hold_cells {}
  set ::cut_conflicts {}
}

# Count the markers in a report of the router's checker
proc count_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Read the nets that earlier attempts found without pin access
set access_file $::env(RESULTS_DIR)/5_5_eco_access_nets.txt
set access_nets {}
set attempt 1
file delete $::env(RESULTS_DIR)/5_5_eco_retry
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [read $file] \n] {
    if {[string match "attempt *" $line]} {
      incr attempt
    } elseif {$line ne {}} {
      lappend access_nets $line
    }
  }
  close $file
  puts "eco: attempt $attempt, [llength $access_nets] nets without pin access in earlier attempts"
}

# Find a load pin named {instance terminal} or {{} port}
proc eco_load_pin {inst_name term_name name} {
  set block [ord::get_db_block]
  if {$inst_name eq {}} {
    set load [get_ports -quiet $term_name]
    set db_load [$block findBTerm $term_name]
  } else {
    set load [get_pins -quiet $inst_name/$term_name]
    set db_load NULL
    set load_inst [$block findInst $inst_name]
    if {$load_inst ne "NULL"} {
      set db_load [$load_inst findITerm $term_name]
    }
  }
  if {[llength $load] != 1 || $db_load eq "NULL" || ($inst_name ne {} && [sta::sta_to_db_pin $load] ne $db_load)} {
    utl::error FLW 52 "eco: no load pin $inst_name/$term_name for $name"
  }
  return $load
}

set ::eco_new_cells [expr {[llength $::slew_buffers] + [llength $::hold_cells]}]
set ::eco_routed [expr {$::eco_new_cells > 0 || [llength $::cut_conflicts] > 0}]
if {$::eco_routed} {
  remove_fillers
  global_route -start_incremental
  set new_cells {}

  # Insert the slew buffers under the names that the ECO session gave them
  if {[llength $::slew_buffers] > 0} {
    unset_dont_use [get_lib_cells [lsort -unique [lmap buffer $::slew_buffers {lindex $buffer 0}]]]
  }
  foreach buffer $::slew_buffers {
    lassign $buffer master name x y loads
    set pins [lmap load $loads {eco_load_pin {*}$load $name}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pins \
      -buffer_name $name -net_name ${name}_net -location [list $x $y]]]
    $inst rename $name
    [[$inst getFirstOutput] getNet] rename ${name}_net
    dict set new_cells $name $inst
  }

  # Insert the hold cells under the names that the ECO session gave them
  if {[llength $::hold_cells] > 0} {
    unset_dont_use [get_lib_cells [lsort -unique [lmap hold $::hold_cells {lindex $hold 2}]]]
  }
  foreach hold $::hold_cells {
    lassign $hold inst_name term_name master name x y
    set load [eco_load_pin $inst_name $term_name $name]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $load \
      -buffer_name $name -net_name ${name}_net -location [list $x $y]]]
    $inst rename $name
    [[$inst getFirstOutput] getNet] rename ${name}_net
    dict set new_cells $name $inst
  }

  # Place the new cells around the locked old ones
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  set moved 0.0
  foreach hold $::hold_cells {
    lassign $hold inst_name term_name master name x y
    lassign [[dict get $new_cells $name] getLocation] cell_x cell_y
    set moved [expr {max($moved, abs($cell_x / double($dbu) - $x) + abs($cell_y / double($dbu) - $y))}]
  }
  puts [format "eco: hold cells placed at most %.2f um from their loads" $moved]
  set moved 0.0
  foreach buffer $::slew_buffers {
    lassign $buffer master name x y
    lassign [[dict get $new_cells $name] getLocation] cell_x cell_y
    set moved [expr {max($moved, abs($cell_x / double($dbu) - $x) + abs($cell_y / double($dbu) - $y))}]
  }
  puts [format "eco: slew buffers placed at most %.2f um from their clusters' middles" $moved]

  # Remove the wires of every net that a hold cell touches
  set touched {}
  dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 59 "eco: no net $name from an earlier attempt"
    }
    dict set touched $name $net
  }

  # Block V1 around the cell cuts of the conflicts, and route their nets again
  set blockages {}
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($::env(ECO_CUT_CLEARANCE) * $dbu / 1000.0)}]
  set v1 [[ord::get_db_tech] findLayer V1]
  foreach conflict $::cut_conflicts {
    lassign $conflict net_name inst_name cell
    lassign $cell x1 y1 x2 y2
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 71 "eco: no net $net_name of a V1 conflict"
    }
    dict set touched $net_name $net
    lappend blockages [odb::dbObstruction_create $block $v1 [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
      [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"

  # Route in detail with the flow's own settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  # Limit the router's passes
  # Each pass covers the whole block (about 8 minutes here), however few cells changed.
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt

  # Stop for another attempt after DRT-1231
  # The router can stop on a pin without an access point, on a net that no hold cell
  # touched, when a new cell changes its neighbours' pin access. Such a net is listed for
  # the next attempt, which removes its wires too and routes it on its guides. The router
  # is not run again in this session, since its own copy of the database keeps the state
  # of the failed run.
  if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      utl::error FLW 53 "eco: detailed route stopped with $message"
    }
    set new_nets {}
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 $slash-1]]
      set net NULL
      if {$inst ne "NULL" && [$inst findITerm [string range $pin $slash+1 end]] ne "NULL"} {
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
      } elseif {[$block findBTerm [string range $pin $slash+1 end]] ne "NULL"} {
        set net [[$block findBTerm [string range $pin $slash+1 end]] getNet]
      }
      if {$net eq "NULL"} {
        utl::error FLW 54 "eco: no net at $pin after DRT-1231"
      }
      if {![dict exists $touched [$net getName]] && [lsearch -exact $new_nets [$net getName]] < 0} {
        lappend new_nets [$net getName]
      }
    }
    if {[llength $new_nets] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      utl::error FLW 57 "eco: DRT-1231 in attempt $attempt at [lsort -unique [dict values $pins]]"
    }
    set file [open $access_file a]
    puts $file "attempt $attempt"
    foreach name $new_nets {
      puts $file $name
    }
    close $file
    close [open $::env(RESULTS_DIR)/5_5_eco_retry w]
    utl::error FLW 58 "eco: DRT-1231 on [join $new_nets], listed for attempt [expr {$attempt + 1}]"
  }

  # Repair antennas as the flow does
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 55 "eco: nets left unrouted"
  }

  # Take the V1 blockages out and look for conflicts again
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set conflicts_after [eco_cut_conflicts $cut_spacing]
  puts "eco: [llength $conflicts_after] V1 conflicts at cell pins after the ECO, [llength $::cut_conflicts] before"

  # Compare the router's markers with those of the routed database
  # The router's own checker needs about 49 GB on this block, more than the machine has,
  # so the counts come from the router's reports: the routed stage's last iteration and
  # this session's last iteration.
  set markers_before [count_markers $::env(RESULTS_DIR)/5_route_in_drc.rpt]
  set markers_after [count_markers $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
  puts "eco: $markers_after router markers after the ECO, $markers_before before"
  if {$markers_after > $markers_before + $::env(ECO_NEW_MARKERS)} {
    utl::error FLW 56 "eco: the ECO added [expr {$markers_after - $markers_before}] routing markers"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
}

# Rename nets that share a name with an instance
# The clock tree's leaf pads were named alike, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Time the written database
# Extraction changes the database in memory, so it follows the write.
if {$::eco_routed} {
  set ::clock_tree_built 1
  read_sdc $::env(DEWBERRY_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco.spef
    }
  } else {
    read_spef $::env(RESULTS_DIR)/5_5_eco.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  source $::env(FLOW_DIR)/scripts/eco_slew.tcl
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set violators [eco_slew_parse [eco_slew_report]]
  set worst 0.0
  foreach violator $violators {
    set worst [expr {max($worst, [lindex $violator 1])}]
  }
  puts [format "eco: %d pins over the slew target of %s ps after the ECO, worst %.1f ps" \
    [llength $violators] $::env(ECO_SLEW_LIMIT) $worst]
}
