# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
# Both corners read the one rule set that the kit has.
proc extract_and_read {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}
extract_and_read eco_before
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair on the routed database
# Cells move and change only where repair needs them. Fill is taken out first and put
# back after, and every net whose pins moved is routed again from incremental guides.
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  remove_fillers
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

  # Legalize the new cells alone
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $placed {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Drop the wires of every net whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend changed [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
      lappend changed $name
    }
  }
  set touched 0
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_and_read eco_after
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} else {
  puts "eco: setup and hold meet their margins, nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
