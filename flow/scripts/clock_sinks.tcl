# SRAM clock pins and scan order on the built tree

set block [ord::get_db_block]

# Put the root buffers back at their pins
# The builder moves the buffer that drives its tree to the middle of the sinks, which
# leaves the port's own driver with the whole wire to it, and repairs that wire with
# buffers of its own. Those go, and the root buffer returns to the pin.
foreach port {clk axi_clk} {
  set buffer [$block findInst "${port}_root_buffer"]
  set port_net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 34 "$port drives [llength $loads] pins after the tree"
    }
    set wire_buffer [[lindex $loads 0] getInst]
    if {$wire_buffer eq $buffer} {
      break
    }
    if {![string match BUF* [[$wire_buffer getMaster] getName]]} {
      utl::error FLW 35 "$port reaches [$wire_buffer getName] ahead of its root buffer"
    }
    set output_net [[$wire_buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    puts "clock_sinks: removed [$wire_buffer getName] from $port"
    odb::dbInst_destroy $wire_buffer
    odb::dbNet_destroy $output_net
  }
  set pin_box [[$block findBTerm $port] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Follow a clock net up through buffers and inverters to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the leaves that drive free-running clk registers
set leaves {}
set source_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set name [$net getName]
  if {![dict exists $source_of $name]} {
    dict set source_of $name [clock_source $net]
  }
  if {[dict get $source_of $name] eq "clk" && [llength [$net getBTerms]] == 0} {
    lassign [$pin getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
puts "post_cts: [llength $leaves] register clock pins on free-running clk leaves"

# Clock each SRAM from its own buffer
# The buffer is fed from the net above the leaf of the nearest register and stands at
# the SRAM's clock pin, so the pin arrives with the registers instead of one leaf and a
# long wire later.
set sram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 31 "[$inst getName]/clk was not taken off the clock before the tree"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 32 "no clk leaf found for [$inst getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  if {$parent_net eq "NULL"} {
    utl::error FLW 33 "leaf buffer [$leaf_buffer getName] has no input net"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "[$inst getName]_clock_buffer"]
  set sram_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/clk on its own buffer from %s, %.1f um from its nearest register" [$inst getName] \
    [$parent_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Order each scan chain by clock leaf
source $::env(FLOW_DIR)/scripts/scan_order.tcl
