# SRAM band geometry

# The band holds, from west to east: cell rows for the west chain registers, the frame
# column, state pair A, state pair B, the weight column and cell rows for the east chain
# registers. Channel 1 takes the pins of the frame column and of the first state SRAM,
# channel 2 those of pair A's second and pair B's first SRAM and the clock pins, and
# channel 3 those of the last state SRAM and of the weight column.

set outline_width [expr {double($::env(OUTLINE_WIDTH))}]
set outline_height [expr {double($::env(OUTLINE_HEIGHT))}]
set core_margin_x [expr {double($::env(CORE_MARGIN_X))}]
set core_margin_y [expr {double($::env(CORE_MARGIN_Y))}]
set notch_x [expr {$outline_width * 3 / 4}]
set notch_y [expr {$outline_height / 3}]

set core_x0 $core_margin_x
set core_x1 [expr {$outline_width - $core_margin_x}]
set core_y1 [expr {$outline_height - $core_margin_y}]

set state_width 16.72
set state_height 84.0
set bank_height 42.0

# Macro origins sit on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in
# y (rows and the M4 tracks of the SRAM pins).
set grid_x 0.432
set grid_y 2.16

# Edge strips of 14 um or more, since narrower rows beside a macro get no taps.
set strip_width 14.04

# Size the channels by pin count: 140 pins for a 256x64 and 268 for a 256x128
set channel_total [expr {$core_x1 - $core_x0 - 6 * $state_width - 2 * $strip_width}]
set channel_side [expr {floor($channel_total * 408.0 / 1352.0 / $grid_x) * $grid_x}]
set channel_middle [expr {$channel_total - 2 * $channel_side}]

set band_y [expr {floor(($core_y1 - $state_height) / $grid_y) * $grid_y}]
set band_top [expr {$band_y + $state_height}]

proc snap_x {x grid} {
  return [expr {round($x / $grid) * $grid}]
}

# Lower-left x of each SRAM position
set frame_x [snap_x [expr {$core_x0 + $strip_width}] $grid_x]
set channel1_x [expr {$frame_x + $state_width}]
set pair_a_x [snap_x [expr {$channel1_x + $channel_side}] $grid_x]
set channel2_x [expr {$pair_a_x + 2 * $state_width}]
set pair_b_x [snap_x [expr {$channel2_x + $channel_middle}] $grid_x]
set channel3_x [expr {$pair_b_x + 2 * $state_width}]
set weight_x [snap_x [expr {$channel3_x + $channel_side}] $grid_x]
set east_strip_x [expr {$weight_x + $state_width}]

set channel2_centre [expr {($channel2_x + $pair_b_x) / 2}]
