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

# Split the large clock gates
# A gate with hundreds of registers (each gate lane has one of 803) needs a deep tree
# of its own below it, and the builder then delays every other branch to match. Each
# such gate is cloned, with the same clock, enable and test enable, so that no copy
# drives more than CLOCK_GATE_FANOUT registers. The copies are placed at the middle of
# their registers and legalized with the tree's buffers.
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

  # Cut the registers into stripes of equal count, west to east
  set parts [expr {($count + $limit - 1) / $limit}]
  set sinks [lsort -integer -index 1 $sinks]
  set size [expr {($count + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] == 0} {
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_split$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output_net getName]_split$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "pre_cts: split [$gate getName] with $count registers into $parts gates"
}
