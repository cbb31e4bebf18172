# Clock balance between clk and axi_clk

# Delay axi_clk onto the clk mean
# The builder balances each clock alone, so the small axi_clk tree lands well before
# clk, and every crossing between the AXI slave and the register file sees the offset.
# Buffers are added ahead of the axi_clk root buffer, next to its pin, until the means
# lie within half a buffer's delay.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

# Even out the clk leaves
# The builder's branches differ in depth by up to a buffer, and a few SRAM pins lie far
# from any register. Each leaf driver (a clock buffer, a clock gate or an SRAM's own
# buffer) is judged by the mean arrival at its sinks. An early leaf gets delay buffers
# at its input, and a late leaf buffer is fed one level higher up the tree.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {name arrivals} $leaves {
    lappend means [list $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return $means
}
set early_margin $::env(CLOCK_EARLY_MARGIN)
set late_margin $::env(CLOCK_LATE_MARGIN)
set pad_step 18.0
set padded 0
set lifted 0
set mean [mean_arrival clk]
foreach leaf [leaf_arrivals] {
  lassign $leaf name arrival
  set driver [$block findInst $name]
  set input [clock_input $driver]
  if {$input eq ""} {
    continue
  }
  if {$arrival < $mean - $early_margin} {
    set count [expr {int(ceil(($mean - $early_margin - $arrival) / $pad_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set input_net [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master "${name}_clock_pad$index"]
      set net [odb::dbNet_create $block "${name}_clock_pad$index"]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      incr padded
    }
  } elseif {$arrival > $mean + $late_margin && [string match BUF* [[$driver getMaster] getName]]} {
    set parent [[[$input getNet] getFirstOutput] getInst]
    set parent_input [clock_input $parent]
    if {$parent_input ne "" && [string match BUF* [[$parent getMaster] getName]] && ![string match *root_buffer [$parent getName]]} {
      $input disconnect
      $input connect [$parent_input getNet]
      incr lifted
    }
  }
}
estimate_parasitics -placement
puts [format "clock_balance: clk mean %.1f ps, %d delay buffers on early leaves, %d late leaves fed one level up" $mean $padded $lifted]
set root [$block findInst axi_clk_root_buffer]
for {set added 0} {$added < 16} {incr added} {
  set offset [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
  puts [format "post_cts: axi_clk mean %.1f ps before clk after %d delay buffers" $offset $added]
  if {$offset < 10.0} {
    break
  }
  set input_net [[$root findITerm A] getNet]
  set buffer [odb::dbInst_create $block $delay_master "axi_clk_delay_buffer$added"]
  set net [odb::dbNet_create $block "axi_clk_delay$added"]
  $net setSigType CLOCK
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  set root $buffer
  estimate_parasitics -placement
}
