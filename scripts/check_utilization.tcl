# Utilization on the L

# Run inside the flow's environment (make check-utilization). FLOORPLAN_DB is the
# floorplan and CHECK_DB the latest database of the block.
set failures 0

# Work out the L-shaped core from the settings
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set core_area [expr {($width - 2 * $::env(CORE_MARGIN_X)) * ($height - 2 * $::env(CORE_MARGIN_Y)) - ($width / 4) * ($height / 3)}]
puts [format "L-shaped core %.0f um2" $core_area]

# Sum the cell and SRAM areas of a database
# Fillers are left out. Taps, clock buffers and repair buffers count.
proc cell_areas {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill takes FILLER and DECAP cells alike, so neither counts
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu) / $dbu}]
  odb::dbDatabase_destroy $db
  return [list $cells $macros $count $buffer_area]
}

proc judge {ok message} {
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Check the starting utilization
# The floorplan counts the hold buffers that the SRAM inputs will take as BUFx2.
puts "Starting utilization, $::env(FLOORPLAN_DB)"
lassign [cell_areas $::env(FLOORPLAN_DB)] cells macros count buffer_area
set allowance [expr {$::env(HOLD_BUFFER_ALLOWANCE) * $buffer_area}]
set start [expr {100 * ($cells + $allowance + $macros) / $core_area}]
puts [format "  %d cells %.0f um2, SRAMs %.0f um2, hold allowance %.0f um2" $count $cells $macros $allowance]
set target $::env(TARGET_UTILIZATION)
judge [expr {abs($start - $target) <= 2.0}] [format "starting utilization %.1f%%, target %s%% within 2 points" $start $target]

# Check the final utilization
puts "Final utilization, $::env(CHECK_DB)"
lassign [cell_areas $::env(CHECK_DB)] cells macros count buffer_area
set final [expr {100 * ($cells + $macros) / $core_area}]
set limit $::env(FINAL_UTILIZATION_LIMIT)
puts [format "  %d cells %.0f um2, SRAMs %.0f um2" $count $cells $macros]
judge [expr {$final <= $limit}] [format "final utilization %.1f%%, limit %s%%" $final $limit]

puts "check_utilization: $failures failed"
if {$failures > 0} {
  exit 1
}
