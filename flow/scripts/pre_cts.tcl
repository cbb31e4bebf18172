# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, and would make the
# builder insert too many levels.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Cut a group of sinks in halves along its longer side until it is small and compact
# Every register clock pin hangs below exactly one leaf driver (a clock gate or a leaf
# buffer), so the fanout and span of each group set the slew at the registers.
proc leaf_groups {sinks fanout span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $fanout && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $index $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [leaf_groups [lrange $sinks 0 [expr {$half - 1}]] $fanout $span] \
    [leaf_groups [lrange $sinks $half end] $fanout $span]]
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc group_middle {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Size a leaf driver by its load
# Each leaf group's load is estimated as its sinks' clock-pin capacitance plus a wire
# that grows with the group's span and the square root of its sink count. A size list
# pairs each master with the largest load that it takes, in fF, smallest first, so
# every leaf stage works at about the same effort: small groups get small drivers, which
# load the tree above them less, and the leaf delays stay close.
proc group_load {group} {
  set pins 0.0
  foreach sink $group {
    set master [[[lindex $sink 0] getInst] getMaster]
    set pins [expr {$pins + ([$master isBlock] ? $::env(CLOCK_MACRO_PIN_FF) : $::env(CLOCK_REGISTER_PIN_FF))}]
  }
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set wire [expr {$span * (1.0 + sqrt([llength $group]) / 2.0)}]
  return [expr {$pins + $wire * $::env(CLOCK_WIRE_FF_PER_UM)}]
}
proc sized_master {sizes load} {
  foreach {name limit} [string map {: " "} $sizes] {
    if {$load <= $limit} {
      break
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 37 "no master $name in the clock sizes"
  }
  return $master
}
array set ::sized {}
proc count_size {master} {
  set name [$master getName]
  if {![info exists ::sized($name)]} {
    set ::sized($name) 0
  }
  incr ::sized($name)
}

set fanout $::env(CLOCK_LEAF_FANOUT)
set span [expr {int($::env(CLOCK_LEAF_SPAN) * $dbu)}]

# Give each SRAM clock pin on the root net a leaf buffer of its own
# The builder would put the SRAMs on a macro tree that lands well before the registers.
# With a buffer at the pin, each SRAM sits one leaf stage below the tree like a register.
# An SRAM behind its own clock gate already has that gate as its leaf driver.
set clk_root [$block findNet clk_root]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clk_root} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set master [sized_master $::env(CLOCK_LEAF_SIZES) [group_load [list [list $pin $x $y]]]]
  count_size $master
  set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $clk_root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Split each clock gate into compact copies
# A gate lane's gate has 803 registers spread over the SRAM band. Each copy has the same
# clock, enable and test enable, drives one compact group and stands at its middle.
set copies {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks [input_sinks $output_net]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [leaf_groups $sinks $fanout $span]
  set part 0
  foreach group $groups {
    set gate_master [sized_master $::env(CLOCK_GATE_SIZES) [group_load $group]]
    count_size $gate_master
    if {$part == 0} {
      set copy $gate
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output_net getName]_split$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      lappend copies $copy
    }
    $copy setLocation {*}[group_middle $group]
    $copy setPlacementStatus PLACED
    incr part
  }
  if {$part > 1} {
    puts "pre_cts: split [$gate getName] with [llength $sinks] registers into $part gates"
  }
}

# Drive the free-running registers from leaf buffers
# Every register then sits one leaf stage below the tree, as behind a clock gate, and the
# builder balances the leaf inputs alone.
foreach port {clk axi_clk} {
  set root_net [$block findNet "${port}_root"]
  set sinks {}
  foreach sink [input_sinks $root_net] {
    set inst [[lindex $sink 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $sink
    }
  }
  set index 0
  foreach group [leaf_groups $sinks $fanout $span] {
    set master [sized_master $::env(CLOCK_LEAF_SIZES) [group_load $group]]
    count_size $master
    set buffer [odb::dbInst_create $block $master "${port}_leaf_$index"]
    set net [odb::dbNet_create $block "${port}_leaf_net_$index"]
    $net setSigType CLOCK
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[group_middle $group]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "pre_cts: $port drives [llength $sinks] free-running registers through $index leaf buffers"
}

# Hang the copies' test enables on their own leaves
# The copies took the test enable net of their original gate, which the test enable tree
# sized for one pin. They are grouped like the tree's leaves, and each group's buffer is
# fed from the net above the nearest leaf of the tree.
set tree_leaves {}
foreach inst [$block getInsts] {
  if {[string match *_tree_leaf_* [$inst getName]]} {
    lassign [[$inst findITerm A] getAvgXY] found x y
    lappend tree_leaves [list [[$inst findITerm A] getNet] $x $y]
  }
}
set enables {}
foreach copy $copies {
  lassign [[$copy findITerm SE] getAvgXY] found x y
  lappend enables [list [$copy findITerm SE] $x $y]
}
set test_master [[ord::get_db] findMaster $::env(TEST_TREE_LEAF_BUFFER)]
set test_span [expr {int($::env(TEST_TREE_SPAN) * $dbu)}]
set index 0
if {[llength $enables] && [llength $tree_leaves] == 0} {
  utl::error FLW 36 "no test enable tree to hang the clock gate copies on"
}
if {[llength $enables]} {
  foreach group [leaf_groups $enables $::env(TEST_TREE_LEAF_FANOUT) $test_span] {
    lassign [group_middle $group] x y
    set best ""
    set best_distance 0
    foreach leaf $tree_leaves {
      set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $test_master "gate_enable_leaf_$index"]
    set net [odb::dbNet_create $block "gate_enable_leaf_net_$index"]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "pre_cts: [llength $copies] clock gate copies, test enables on $index leaf buffers"
foreach name [lsort [array names ::sized]] {
  puts "pre_cts: $::sized($name) leaf drivers of $name"
}

# Limit the fanout of the tree's own buffers
# The builder takes the leaf fanout of its H-tree and of its sink clusters from the
# design's fanout limit. Its default of 15 to 24 cluster buffers under one branch buffer
# made those branches over 100 ps slow. post_cts.tcl lifts the limit again.
set_max_fanout $::env(CLOCK_TREE_FANOUT) [current_design]
