# Test enable trees

# scan_en and test_mode reach every scan flip-flop and clock gate. Left to the resizer,
# their nets were buffered for the slew limit alone, and three clock-gate test enables
# ended above it once routed. Each gets a tree of its own here, ahead of resizing:
# compact leaf groups, each driven by a buffer at its middle, and upper levels built the
# same way over the buffers, up to the port buffer.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster $::env(TEST_TREE_LEAF_BUFFER)]
set upper_master [$db findMaster $::env(TEST_TREE_UPPER_BUFFER)]
set leaf_fanout $::env(TEST_TREE_LEAF_FANOUT)
set upper_fanout $::env(TEST_TREE_UPPER_FANOUT)
set dbu [$block getDbUnitsPerMicron]
set span [expr {int($::env(TEST_TREE_SPAN) * $dbu)}]

# Cut a group in halves along its longer side until it is small and compact
proc test_tree_groups {sinks fanout span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $fanout && $width + $height <= $span || [llength $sinks] == 1} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $index $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [test_tree_groups [lrange $sinks 0 [expr {$half - 1}]] $fanout $span] \
    [test_tree_groups [lrange $sinks $half end] $fanout $span]]
}

# Drive each group from a new buffer at its middle
proc test_tree_level {block master root_net groups name} {
  set core [$block getCoreArea]
  set drivers {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    set net [odb::dbNet_create $block "${name}_net_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set root_net $port_net
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root_net eq $port_net} {
    utl::error FLW 41 "$port has no port buffer"
  }

  # Take the sinks below the port buffer, through the buffers that placement added
  set sinks {}
  set removed 0
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        lappend nets $output_net
        lappend buffers $inst
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  set count [llength $sinks]

  # Build the leaf level, then upper levels until the port buffer can drive them
  set groups [test_tree_groups $sinks $leaf_fanout $span]
  set drivers [test_tree_level $block $leaf_master $root_net $groups "${port}_tree_leaf"]
  set levels 1
  set span_upper [expr {4 * $span}]
  while {[llength $drivers] > $upper_fanout} {
    set groups [test_tree_groups $drivers $upper_fanout $span_upper]
    set drivers [test_tree_level $block $upper_master $root_net $groups "${port}_tree_level$levels"]
    incr levels
    set span_upper [expr {4 * $span_upper}]
  }
  puts "test_enable_tree: $port drives $count pins through $levels levels, [llength $drivers] buffers at the top, $removed placement buffers removed"
}
