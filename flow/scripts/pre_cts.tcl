# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, and would make the
# builder insert too many levels.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock
# The builder puts macros on a tree of their own that lands well before the registers.
# post_cts.tcl hangs each pin on the nearest leaf of the register tree instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$block findBTerm clk] ni [$net getBTerms]} {
    utl::error FLW 30 "[$inst getName]/clk is not on the clk port's net"
  }
  $pin disconnect
  puts "pre_cts: disconnected [$inst getName]/clk"
}

# Drive each clock from a buffer at its pin
# The port's own driver would otherwise carry the wire to the middle of the sinks. The
# buffer takes every load of the port's net, and the tree is built below it.
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  set tree_net [odb::dbNet_create $block "${port}_root"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $root_master "${port}_root_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "pre_cts: %s drives %s_root_buffer at (%.2f, %.2f)" $port $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Split the large clock gates
# A gate with hundreds of registers (each gate lane has one of 803) needs a deep tree
# of its own below it, and the builder then delays every other branch to match. Each
# such gate is cloned, with the same clock, enable and test enable, so that no copy
# drives more than CLOCK_GATE_FANOUT registers. The registers are cut in halves along
# the longer side of their box until each part is small enough, so that every part is
# compact. The copies are placed at the middle of their registers and legalized with
# the tree's buffers.
proc bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $index $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [bisect [lrange $sinks 0 [expr {$half - 1}]] $limit] [bisect [lrange $sinks $half end] $limit]]
}

# Use the faster clock gate
# Each gate drives its registers without a buffer below it, so it gets the drive of a
# leaf buffer.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}

set limit $::env(CLOCK_GATE_FANOUT)
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [llength $sinks]
  if {$count <= $limit} {
    continue
  }

  set groups [bisect $sinks $limit]
  set part 0
  foreach group $groups {
    if {$part == 0} {
      set copy $gate
      set net $output_net
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output_net getName]_split$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      if {$part > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr part
  }
  puts "pre_cts: split [$gate getName] with $count registers into $part gates"
}
