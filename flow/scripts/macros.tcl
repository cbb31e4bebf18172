# SRAM placement

source $::env(FLOW_DIR)/scripts/band.tcl

set block [ord::get_db_block]

# Find the SRAMs
# The state store holds every 256x128. The 256x64s split into the frame store and the
# weight buffer by their hierarchy names.
set state_rams {}
set frame_rams {}
set weight_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    lappend state_rams $name
  } elseif {$master eq "fakeram_256x64" && [regexp -nocase {frame} $name]} {
    lappend frame_rams $name
  } elseif {$master eq "fakeram_256x64" && [regexp -nocase {weight} $name]} {
    lappend weight_rams $name
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 10 "macro $name ($master) belongs to no store"
  }
}
set state_rams [lsort -dictionary $state_rams]
set frame_rams [lsort -dictionary $frame_rams]
set weight_rams [lsort -dictionary $weight_rams]
puts "state SRAMs: $state_rams"
puts "frame SRAMs: $frame_rams"
puts "weight SRAMs: $weight_rams"
if {[llength $state_rams] != 4 || [llength $frame_rams] != 2 || [llength $weight_rams] != 2} {
  utl::error FLW 11 "expected 4 state, 2 frame and 2 weight SRAMs"
}

# Place the columns and pairs
# The pins are on the left edge in R0, so MY turns them east. Each SRAM faces its channel.
# The columns' lower SRAMs stand one row pitch (2.16 um) below the band, so that the
# lowest pin wire of the upper SRAM keeps its spacing from the lower one's obstruction:
# abutted, run leaf had a metal spacing marker on M4 at each column.
set upper_y [expr {$band_y + $bank_height}]
set lower_y [expr {$band_y - $grid_y}]
place_macro -macro_name [lindex $frame_rams 0] -location [list $frame_x $upper_y] -orientation MY
place_macro -macro_name [lindex $frame_rams 1] -location [list $frame_x $lower_y] -orientation MY
place_macro -macro_name [lindex $state_rams 0] -location [list $pair_a_x $band_y] -orientation R0
place_macro -macro_name [lindex $state_rams 1] -location [list [expr {$pair_a_x + $state_width}] $band_y] -orientation MY
place_macro -macro_name [lindex $state_rams 2] -location [list $pair_b_x $band_y] -orientation R0
place_macro -macro_name [lindex $state_rams 3] -location [list [expr {$pair_b_x + $state_width}] $band_y] -orientation MY
place_macro -macro_name [lindex $weight_rams 0] -location [list $weight_x $upper_y] -orientation R0
place_macro -macro_name [lindex $weight_rams 1] -location [list $weight_x $lower_y] -orientation R0

# Set the keep-out around each SRAM
# Halos keep the placer off the macro edges. Tapcell cuts the rows by the same distance.
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at ([$box xMin] [$box yMin]) [$inst getOrient]"
}
