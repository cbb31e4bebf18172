# Floorplan and scan check

# Run inside the flow's environment (make check-floorplan). CHECK_DB is the placed
# database and FLOORPLAN_DB the floorplan's, and the targets come from the flow's settings.
# CHECK_STAGE is global for a global placement and detailed for a legal one.
set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set checks 0

proc pass_or_fail {ok message} {
  incr ::checks
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the settings
set settings {}
foreach file [glob $root/flow/settings/*.mk] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(\S.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach name {OUTLINE_WIDTH OUTLINE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y TARGET_UTILIZATION
              HOLD_BUFFER_ALLOWANCE MACRO_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "  FAIL  setting $name is missing"
    exit 1
  }
  set $name [dict get $settings $name]
}
set notch_x [expr {$OUTLINE_WIDTH * 3 / 4}]
set notch_y [expr {$OUTLINE_HEIGHT / 3}]

puts "Routing layers"
pass_or_fail [expr {$MAX_ROUTING_LAYER eq "M7"}] "MAX_ROUTING_LAYER is $MAX_ROUTING_LAYER in the settings"
pass_or_fail [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER) in the flow"

# Utilization at the floorplan
# Cells and SRAM footprints over the L-shaped core, with the hold buffers that the SRAM
# inputs will take counted as BUFx2.
puts "Utilization at the floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set buffer [$floorplan_db findMaster BUFx2_ASAP7_75t_L]
set allowance [expr {$HOLD_BUFFER_ALLOWANCE * [$buffer getWidth] * [$buffer getHeight] / double($dbu) / $dbu}]
set core_width [expr {$OUTLINE_WIDTH - 2 * $CORE_MARGIN_X}]
set core_height [expr {$OUTLINE_HEIGHT - 2 * $CORE_MARGIN_Y}]
set core_area [expr {$core_width * $core_height - ($OUTLINE_WIDTH / 4) * $notch_y}]
set planned [expr {100 * ($cell_area + $allowance + $macro_area) / $core_area}]
set bare [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2, SRAMs %.0f um2, hold allowance %.0f um2, L core %.0f um2" $cell_area $macro_area $allowance $core_area]
pass_or_fail [expr {abs($planned - $TARGET_UTILIZATION) <= 2.0}] [format "utilization %.1f%% with the allowance (%.1f%% without), target %s%%" $planned $bare $TARGET_UTILIZATION]
pass_or_fail [expr {abs($macro_area - 8427.0) < 1.0}] [format "SRAM footprints %.0f um2" $macro_area]
odb::dbDatabase_destroy $floorplan_db

# Read the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(DEWBERRY_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Placed database $::env(CHECK_DB)"

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && $x0 < [um [$box xMax]] && [um [$box yMin]] < $y1 && $y0 < [um [$box yMax]]}]
}

# Outline
puts "Outline"
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [format "%.3f %.3f" [um [$point getX]] [um [$point getY]]]
}
set expected {}
foreach {x y} [list 0 0 $notch_x 0 $notch_x $notch_y $OUTLINE_WIDTH $notch_y $OUTLINE_WIDTH $OUTLINE_HEIGHT 0 $OUTLINE_HEIGHT] {
  lappend expected [format "%.3f %.3f" $x $y]
}
pass_or_fail [expr {[lsort -unique $points] eq [lsort -unique $expected]}] "die is the L: [lsort -unique $points]"

# Nothing in the notch
# A margin of 1 nm leaves the pins that sit on the notch's edges outside it.
puts "Notch ($notch_x 0) to ($OUTLINE_WIDTH $notch_y)"
set inside [list [expr {$notch_x + 0.001}] 0 $OUTLINE_WIDTH [expr {$notch_y - 0.001}]]
# Cells overlap before legalization, so a cell counts when its centre is in the notch.
set cells_in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $box {*}$inside] && [$inst isPlaced]} {
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$centre_x > [lindex $inside 0] && $centre_y < [lindex $inside 3]} {
      incr cells_in_notch
    }
  }
}
# The global placer can leave a few cells over the notch's blockage, and legalization on
# the rows moves them out, so they are judged only once the placement is legal.
if {$::env(CHECK_STAGE) eq "global"} {
  puts "  note  cells over the notch before legalization: $cells_in_notch"
} else {
  pass_or_fail [expr {$cells_in_notch == 0}] "cells in the notch: $cells_in_notch"
}
set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$inside]} {
    incr rows_in_notch
  }
}
pass_or_fail [expr {$rows_in_notch == 0}] "rows in the notch: $rows_in_notch"
set straps_in_notch 0
set strap_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr strap_count
      if {[overlaps $box {*}$inside]} {
        incr straps_in_notch
      }
    }
  }
}
pass_or_fail [expr {$strap_count > 0 && $straps_in_notch == 0}] "straps and vias in the notch: $straps_in_notch of $strap_count"
set pins_in_notch 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$inside]} {
        incr pins_in_notch
      }
    }
  }
}
pass_or_fail [expr {$pins_in_notch == 0}] "pins in the notch: $pins_in_notch"

# SRAMs and their keep-outs
puts "SRAMs"
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [list $inst [um [[$inst getBBox] xMin]]]
  }
}
set rams [lsort -real -index 1 $rams]
pass_or_fail [expr {[llength $rams] == 8}] "[llength $rams] SRAMs"
set core_y1 [expr {$OUTLINE_HEIGHT - $CORE_MARGIN_Y}]
set core_x0 $CORE_MARGIN_X
set core_x1 [expr {$OUTLINE_WIDTH - $CORE_MARGIN_X}]
foreach entry $rams {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orient [$inst getOrient]
  puts "  $name [[$inst getMaster] getName] ($x0 $y0) to ($x1 $y1) $orient"
  pass_or_fail [expr {$orient in {R0 MY}}] "$name is upright ($orient)"
  # The band is the 84 um of a state SRAM, one row pitch of rounding, and one row pitch
  # between the stacked SRAMs of the frame and weight columns.
  pass_or_fail [expr {$y1 <= $core_y1 && $y0 >= $core_y1 - 84.0 - 2 * 2.16}] "$name is in the north band"

  # Pins on the left edge in R0 and on the right in MY, each facing a channel
  if {$orient eq "R0"} {
    set channel_start $core_x0
    foreach other $rams {
      set other_box [[lindex $other 0] getBBox]
      set other_x1 [um [$other_box xMax]]
      if {$other_x1 <= $x0 && $other_x1 > $channel_start && [um [$other_box yMin]] < $y1 && $y0 < [um [$other_box yMax]]} {
        set channel_start $other_x1
      }
    }
    set channel [expr {$x0 - $channel_start}]
  } else {
    set channel_end $core_x1
    foreach other $rams {
      set other_box [[lindex $other 0] getBBox]
      set other_x0 [um [$other_box xMin]]
      if {$other_x0 >= $x1 && $other_x0 < $channel_end && [um [$other_box yMin]] < $y1 && $y0 < [um [$other_box yMax]]} {
        set channel_end $other_x0
      }
    }
    set channel [expr {$channel_end - $x1}]
  }
  pass_or_fail [expr {$channel >= 10.0}] [format "%s pins face a channel %.1f um wide" $name $channel]

  set halo_x $MACRO_ROWS_HALO_X
  set halo_y $MACRO_ROWS_HALO_Y
  set keep_out [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  set rows_near 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep_out]} {
      incr rows_near
    }
  }
  # Cells overlap before legalization, so a cell counts when its centre is in the keep-out.
  set cells_near 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    set centre_x [um [expr {([$other_box xMin] + [$other_box xMax]) / 2}]]
    set centre_y [um [expr {([$other_box yMin] + [$other_box yMax]) / 2}]]
    if {$centre_x > [lindex $keep_out 0] && $centre_x < [lindex $keep_out 2] &&
        $centre_y > [lindex $keep_out 1] && $centre_y < [lindex $keep_out 3]} {
      incr cells_near
    }
  }
  # Global placement lets cells spill into the keep-out, and legalization on the cut rows
  # moves them out, so the cells are judged only once they are legal.
  if {$::env(CHECK_STAGE) eq "global"} {
    pass_or_fail [expr {$rows_near == 0}] "$name keep-out of $halo_x um: $rows_near rows ($cells_near cells before legalization)"
  } else {
    pass_or_fail [expr {$rows_near == 0 && $cells_near == 0}] "$name keep-out of $halo_x um: $rows_near rows, $cells_near cells"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[um [$blockage_box xMin]] <= $x0 - $MACRO_HALO + 0.001 && [um [$blockage_box yMin]] <= $y0 - $MACRO_HALO + 0.001 &&
        [um [$blockage_box xMax]] >= $x1 + $MACRO_HALO - 0.001 && [um [$blockage_box yMax]] >= $y1 + $MACRO_HALO - 0.001} {
      set covered 1
    }
  }
  pass_or_fail $covered "$name has a placement halo of $MACRO_HALO um"
}

# Order of the band: frame column, state pairs, weight column
set kinds {}
foreach entry $rams {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend kinds state
  } elseif {[regexp -nocase frame [$inst getName]]} {
    lappend kinds frame
  } elseif {[regexp -nocase weight [$inst getName]]} {
    lappend kinds weight
  } else {
    lappend kinds other
  }
}
pass_or_fail [expr {$kinds eq {frame frame state state state state weight weight}}] "band order west to east: $kinds"

# Pins
puts "Pins"
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set channel2_x0 [um [[[lindex [lindex $rams 3] 0] getBBox] xMax]]
set channel2_x1 [um [[[lindex [lindex $rams 4] 0] getBBox] xMin]]
set groups [list \
  west {weight_in_* stall_out} {M6} \
  east {weight_out_* stall_in} {M6} \
  notch_west {frame_in_*} {M4 M6} \
  notch_north {state_out_*} {M5 M7} \
  south {s_axi_* irq rst_n axi_rst_n scan_en test_mode scan_in* scan_out*} {M5 M7} \
  north {clk axi_clk} {M5 M7}]
set placed_ports {}
foreach {side patterns layers} $groups {
  set bad {}
  set count 0
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      lappend placed_ports $name
      incr count
      set box [pin_box $name]
      if {$box eq {}} {
        lappend bad "$name (no pin)"
        continue
      }
      lassign $box layer x0 y0 x1 y1
      set ok [expr {$layer in $layers}]
      switch $side {
        west {set ok [expr {$ok && $x0 == 0 && $y0 > $notch_y}]}
        east {set ok [expr {$ok && abs($x1 - $OUTLINE_WIDTH) < 0.0005 && $y0 > $notch_y}]}
        notch_west {set ok [expr {$ok && abs($x1 - $notch_x) < 0.0005 && $y1 < $notch_y}]}
        notch_north {set ok [expr {$ok && abs($y0 - $notch_y) < 0.0005 && $x0 > $notch_x}]}
        south {set ok [expr {$ok && $y0 == 0 && $x1 < $notch_x}]}
        north {set ok [expr {$ok && abs($y1 - $OUTLINE_HEIGHT) < 0.0005 && $x0 > $channel2_x0 && $x1 < $channel2_x1}]}
      }
      if {!$ok} {
        lappend bad "$name ($box)"
      }
    }
  }
  pass_or_fail [expr {$count > 0 && [llength $bad] == 0}] "$side edge, [join $layers /]: $count pins[expr {[llength $bad] ? ", misplaced: [lrange $bad 0 4]" : ""}]"
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed_ports} {
    lappend loose [$bterm getName]
  }
}
pass_or_fail [expr {[llength $loose] == 0}] "every signal port has a side: [llength $loose] without"

# Equal offsets on the west and east edges, so abutted engines connect
set pairs {stall_out stall_in weight_in_valid weight_out_valid weight_in_first weight_out_first}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs "weight_in_data\[$bit\]" "weight_out_data\[$bit\]"
}
set unequal {}
foreach {west east} $pairs {
  set west_box [pin_box $west]
  set east_box [pin_box $east]
  if {$west_box eq {} || $east_box eq {} || [lindex $west_box 2] != [lindex $east_box 2] || [lindex $west_box 4] != [lindex $east_box 4] || [lindex $west_box 0] ne [lindex $east_box 0]} {
    lappend unequal "$west/$east"
  }
}
pass_or_fail [expr {[llength $unequal] == 0}] "west and east offsets equal for [expr {[llength $pairs] / 2}] pairs[expr {[llength $unequal] ? ", unequal: [lrange $unequal 0 4]" : ""}]"

# Signal pins and wires within the routing layers
set top_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
pass_or_fail [expr {$high_pins == 0}] "signal pins above $MAX_ROUTING_LAYER: $high_pins"

# Port buffers
# The clock ports are left out, because their root buffers are placed with the clock tree.
# An input that drives nothing has no buffer to check and is only listed.
puts "Port buffers"
# A port buffer stands within PORT_BUFFER_LIMIT of its pin (centre to centre, Manhattan),
# so that the wire on the port's side stays a few femtofarads.
set PORT_BUFFER_LIMIT 10.0
set farthest_buffer 0.0
set buffered 0
set bare {}
set unloaded {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port in {clk axi_clk}} {
    continue
  }
  set net [$bterm getNet]
  set iterms {}
  set other_ports 0
  if {$net ne "NULL"} {
    set iterms [$net getITerms]
    set other_ports [expr {[llength [$net getBTerms]] - 1}]
  }
  set direction [$bterm getIoType]
  if {$direction eq "INPUT" && [llength $iterms] == 0 && $other_ports == 0} {
    lappend unloaded $port
    continue
  }
  set problem ""
  if {$direction ni {INPUT OUTPUT}} {
    set problem "direction $direction"
  } elseif {$other_ports > 0} {
    set problem "net shared with $other_ports other ports"
  } elseif {[llength $iterms] != 1} {
    set problem "[llength $iterms] pins on its net"
  } else {
    set iterm [lindex $iterms 0]
    set master [[[$iterm getInst] getMaster] getName]
    set pin "$master/[[$iterm getMTerm] getName]"
    if {![string match BUF* $master]} {
      set problem "reaches $pin"
    } elseif {$direction eq "INPUT" && ![$iterm isInputSignal]} {
      set problem "reaches the output $pin"
    } elseif {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
      set problem "reaches the input $pin"
    }
  }
  if {$problem eq ""} {
    set pin_box [$bterm getBBox]
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
      + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
    set farthest_buffer [expr {max($farthest_buffer, $distance)}]
    if {$distance > $PORT_BUFFER_LIMIT} {
      set problem [format "buffer %.1f um from the pin" $distance]
    }
  }
  if {$problem eq ""} {
    incr buffered
  } else {
    lappend bare "$port ($problem)"
  }
}
puts "  note  [llength $unloaded] inputs drive nothing: [join $unloaded {, }]"
puts [format "  note  farthest port buffer %.1f um from its pin" $farthest_buffer]
pass_or_fail [expr {$buffered > 0 && [llength $bare] == 0}] \
  "signal ports on exactly one buffer pin within $PORT_BUFFER_LIMIT um: $buffered[expr {[llength $bare] ? ", without a port buffer: [join $bare {, }]" : ""}]"

# Scan
puts "Scan"
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } else {
    lappend plain [$inst getName]
  }
}
pass_or_fail [expr {$flops > 0 && [llength $plain] == 0}] "$flops scan flip-flops, [llength $plain] without scan"

# Follow each chain from its scan-in port to its scan-out port
proc reset_first_stages {block} {
  set stages {}
  set nets {}
  foreach port {rst_n axi_rst_n} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend stages [$inst getName]
      }
    }
  }
  return [lsort -unique $stages]
}
set first_stages [reset_first_stages $block]
puts "  synchronizer first stages: $first_stages"
set clock_of {}
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# A chain passes a buffer, or one of the ECO stage's hold delay cells (HB*), which are
# buffers too: in run pins the ECO put six of them in front of scan inputs.
proc chain_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB*xp67_* $master]}]
}

proc next_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [chain_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The nets that a net reaches through buffers
# Port buffers sit on the chains from placement on, hold buffers after the tree, and
# delay cells after the ECO.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [chain_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# A net reaches a port directly or through buffers
proc reaches_port {net port} {
  foreach candidate [buffered_nets $net] {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain < 14 ? "clk" : "axi_clk"}]
  set net [next_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  set last ""
  set seen {}
  while {1} {
    set next ""
    foreach candidate [buffered_nets $net] {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    incr length
    set last [$next getName]
    if {[dict exists $clock_of $last]} {
      dict set clocks [dict get $clock_of $last] 1
    } else {
      dict set clocks none 1
    }
    set net [[$next findITerm QN] getNet]
  }
  set reaches_out [reaches_port $net "scan_out\[$chain\]"]
  set clocks [dict keys $clocks]
  incr on_chains $length
  pass_or_fail [expr {$length > 0 && $reaches_out && $clocks eq [list $expected_clock] && $last ni $first_stages}] \
    "chain $chain: $length flip-flops on [join $clocks ,], reaches scan_out: $reaches_out, ends on $last"
}
pass_or_fail [expr {$on_chains == $flops}] "flip-flops on chains: $on_chains of $flops"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
