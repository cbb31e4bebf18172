# Notch and pins

source $::env(FLOW_DIR)/scripts/band.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc on_track {value offset pitch} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Keep cells and wires out of the notch
# The core rows already follow the L. The blockages keep the placer, the grid and the
# router out of the frame DMA's area as well.
set notch_box [list [$block micronsToDbu $notch_x] 0 [$block micronsToDbu $outline_width] [$block micronsToDbu $notch_y]]
set notch_blockage [odb::dbBlockage_create $block {*}$notch_box]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

# Report rows left in the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch_box 0] && [$box yMin] < [lindex $notch_box 3]} {
    utl::error FLW 1 "row [$row getName] reaches into the notch"
  }
}

# Each pin is 0.2 um deep, and place_pin takes its centre, so the centres sit 0.1 um
# inside the edge.
set depth 0.1

# Place weight chain pins
# West and east pins share their y offsets, so two abutted engines connect. They run
# down the SRAM band, beside the chain registers in the edge strips.
set weight_west {}
set weight_east {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend weight_west "weight_in_data\[$bit\]"
  lappend weight_east "weight_out_data\[$bit\]"
}
lappend weight_west weight_in_valid weight_in_first stall_out
lappend weight_east weight_out_valid weight_out_first stall_in

set weight_pitch [expr {floor(($state_height - 2.0) / [llength $weight_west] / 0.064) * 0.064}]
set weight_y0 [expr {$band_y + 1.0}]
foreach west $weight_west east $weight_east {
  set y [on_track $weight_y0 0.016 0.064]
  place_pin -pin_name $west -layer M6 -location [list $depth $y] -pin_size {0.2 0.032}
  place_pin -pin_name $east -layer M6 -location [list [expr {$outline_width - $depth}] $y] -pin_size {0.2 0.032}
  set weight_y0 [expr {$weight_y0 + $weight_pitch}]
}

# Place frame-in pins on the notch's west edge
set frame_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend frame_pins "frame_in_data\[$bit\]"
}
lappend frame_pins frame_in_valid frame_in_ready
set frame_pitch [expr {floor(($notch_y - 4.0) / [llength $frame_pins] / 0.048) * 0.048}]
set y 2.0
foreach pin $frame_pins {
  set y [on_track $y 0.012 0.048]
  place_pin -pin_name $pin -layer M4 -location [list [expr {$notch_x - $depth}] $y] -pin_size {0.2 0.024}
  set y [expr {$y + $frame_pitch}]
}

# Place state-out pins on the notch's north edge
set state_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend state_pins "state_out_data\[$bit\]"
}
lappend state_pins state_out_valid state_out_last state_out_ready
set state_pitch [expr {floor(($outline_width - $notch_x - 4.0) / [llength $state_pins] / 0.048) * 0.048}]
set x [expr {$notch_x + 2.0}]
foreach pin $state_pins {
  set x [on_track $x 0.012 0.048]
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$notch_y + $depth}]] -pin_size {0.024 0.2}
  set x [expr {$x + $state_pitch}]
}

# Place AXI, interrupt, reset and test pins on the south edge
# M5 and M7 alternate, which doubles the spacing on each layer.
# Sort by name, since the port handles carry addresses that change from run to run.
set south_pins {}
foreach port [get_ports {s_axi_* irq rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}] {
  lappend south_pins [get_name $port]
}
set south_pins [lsort -dictionary $south_pins]
set south_pitch [expr {floor(($notch_x - 4.0) / [llength $south_pins] / 0.064) * 0.064}]
set x 2.0
set index 0
foreach pin $south_pins {
  if {$index % 2} {
    set layer M7
    set width 0.032
    set x [on_track $x 0.016 0.064]
  } else {
    set layer M5
    set width 0.024
    set x [on_track $x 0.012 0.048]
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $depth] -pin_size [list $width 0.2]
  set x [expr {$x + $south_pitch}]
  incr index
}

# Place clock pins mid-north, over channel 2
set x [on_track [expr {$channel2_centre - 0.512}] 0.016 0.064]
place_pin -pin_name clk -layer M7 -location [list $x [expr {$outline_height - $depth}]] -pin_size {0.032 0.2}
set x [on_track [expr {$channel2_centre + 0.512}] 0.016 0.064]
place_pin -pin_name axi_clk -layer M7 -location [list $x [expr {$outline_height - $depth}]] -pin_size {0.032 0.2}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 2 "port [$bterm getName] has no pin"
  }
}
