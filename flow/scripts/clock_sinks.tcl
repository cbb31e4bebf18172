# Root buffers and scan order on the built tree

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

detailed_placement

# Order each scan chain by clock leaf
source $::env(FLOW_DIR)/scripts/scan_order.tcl
