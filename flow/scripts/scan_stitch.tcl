# Scan chains

# Chains 0 to 13 hold the clk flip-flops and 14 and 15 the axi_clk ones, so no chain
# mixes clocks. Each domain is cut into vertical stripes of equal flop count. A chain
# climbs the west half of its stripe and comes back down the east half, so it starts
# and ends near the scan pins on the south edge.
set block [ord::get_db_block]

# Flops that share a coordinate keep their name order, since all_registers returns them
# in an order that can change from run to run.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  set flops [lsort -dictionary -index 3 $flops]
  return [lsort -integer -index 1 $flops]
}

proc chain_order {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order {}
  foreach flop [concat $west $east] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Find the first stage of each reset synchronizer
# A chain must not end on one, since its output would then face the scan-out port. The
# reset ports reach the first stages through port buffers only.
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
puts "scan: synchronizer first stages: $first_stages"

# The net that a port's buffer drives, or the port's own net
# A scan-in port that drives nothing yet may have no net at all.
proc scan_in_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan-out port, through its buffer if it has one, and drop the tie cell
proc drive_scan_out {port net} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set sink [[ord::get_db_block] findBTerm $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
  }
}

# Stitch each domain
foreach {clock first_chain chain_count} {clk 0 14 axi_clk 14 2} {
  set flops [scan_flops $clock]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set chain [expr {$first_chain + $stripe}]
    set start [expr {$total * $stripe / $chain_count}]
    set end [expr {$total * ($stripe + 1) / $chain_count - 1}]
    set order [chain_order [lrange $flops $start $end]]

    # Move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [[lindex $order $last] getName] in $first_stages} {
      set order [linsert [lrange $order 0 [expr {$last - 1}]] [expr {$last - 1}] [lindex $order $last]]
    }

    set previous [scan_in_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on $clock, [llength $order] flip-flops, ends on [[lindex $order end] getName]"
  }
}

# Buffer the ports left bare
# The flow buffers its ports before the chains exist, so the scan inputs, and any port
# whose net was empty then, reach their pins directly. Each gets a buffer of the same
# master as the other port buffers, placed at its pin, ahead of resizing and hold repair.
proc port_buffer_master {block} {
  set net [[$block findBTerm rst_n] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getMaster]
    }
  }
  utl::error FLW 40 "rst_n has no port buffer to copy"
}

proc buffered_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return 1
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1 && [$iterm isInputSignal]} {
      return 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set buffer_master [port_buffer_master $block]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port in {clk axi_clk} || [buffered_port $bterm]} {
    continue
  }
  set port_net [$bterm getNet]
  set suffix [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$suffix"]
  set inner_net [odb::dbNet_create $block "port_net_$suffix"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
  puts "scan: port buffer on $port"
}
puts "scan: $added port buffers added"

# Connect supplies of the cells added since the grid
global_connect

# Keep every port buffer at its pin
# Global placement pulls a port buffer towards the logic that it serves: in run leaf the
# frame-in buffers sat 78 to 139 um from their pins, with up to 27 fF of wire on the
# port's side, which the block's Liberty models cannot carry as a pin capacitance. Each
# buffer further than PORT_BUFFER_SPAN from its pin goes back to the nearest point of the
# L-shaped core, and the resizer then drives the long wire on the inner side.
set dbu [$block getDbUnitsPerMicron]
set port_span [expr {int($::env(PORT_BUFFER_SPAN) * $dbu)}]
set core_margin_x [expr {int($::env(CORE_MARGIN_X) * $dbu)}]
set core_margin_y [expr {int($::env(CORE_MARGIN_Y) * $dbu)}]
set notch_x0 [expr {int($::env(OUTLINE_WIDTH) * 3 / 4 * $dbu)}]
set notch_y1 [expr {int($::env(OUTLINE_HEIGHT) / 3 * $dbu)}]

# The nearest point of the L to (x y) for a cell of the given size, its lower-left corner
proc core_point {core x y width height notch_x0 notch_y1 margin_x margin_y} {
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set west_limit [expr {$notch_x0 - $margin_x - $width}]
  set north_limit [expr {$notch_y1 + $margin_y}]
  if {$x > $west_limit && $y < $north_limit} {
    if {$x - $west_limit <= $north_limit - $y} {
      set x $west_limit
    } else {
      set y $north_limit
    }
  }
  return [list $x $y]
}

set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port in {clk axi_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$buffer getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$distance <= $port_span} {
    continue
  }
  set farthest [expr {max($farthest, $distance)}]
  set master [$buffer getMaster]
  $buffer setLocation {*}[core_point $core $pin_x $pin_y [$master getWidth] [$master getHeight] \
    $notch_x0 $notch_y1 $core_margin_x $core_margin_y]
  incr moved
}
puts [format "scan: %d port buffers moved to their pins, the farthest from %.1f um" $moved [expr {double($farthest) / $dbu}]]
