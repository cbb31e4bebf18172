# Clock balance between clk and axi_clk

# Delay axi_clk onto the clk mean
# The builder balances each clock alone, so the small axi_clk tree lands well before
# clk, and every crossing between the AXI slave and the register file sees the offset.
# Buffers are added ahead of the axi_clk root buffer, next to its pin, until the means
# lie within half a buffer's delay.
# all_registers returns the pins in an order that can change from run to run, so they
# are taken in name order to keep the sums and the pad names the same in every run.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend pins [list [get_full_name $pin] $pin]
  }
  return [lmap entry [lsort -dictionary -index 0 $pins] {lindex $entry 1}]
}
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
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
# The builder's branches differ in depth by up to a buffer. Each leaf driver (a leaf
# buffer or a clock gate) is judged by the mean arrival at its registers, and an early
# leaf gets delay buffers at its input.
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
  foreach pin [register_clock_pins clk] {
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
set mean [mean_arrival clk]

# Pad the early leaves, in passes
# A pad's delay depends on where the leaf sits, so each pass times the tree again and
# pads only the leaves that are still early.
for {set pass 1} {$pass <= 4} {incr pass} {
  set added 0
  foreach leaf [leaf_arrivals] {
    lassign $leaf name arrival
    set driver [$block findInst $name]
    set input [clock_input $driver]
    if {$input eq "" || $arrival >= $mean - $early_margin} {
      continue
    }
    set count [expr {int(ceil(($mean - $early_margin - $arrival) / $pad_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set input_net [$input getNet]
      set pad_name "${name}_clock_pad$padded"
      set buffer [odb::dbInst_create $block $delay_master $pad_name]
      set net [odb::dbNet_create $block "${pad_name}_net"]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      incr padded
      incr added
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: pass $pass, $added delay buffers"
  if {$added == 0} {
    break
  }
}

# Report the late leaves
# Feeding a late leaf from higher up loads the net above and makes its neighbours late,
# so late leaves are only counted here. The tree's settings keep them few.
set late 0
foreach leaf [leaf_arrivals] {
  if {[lindex $leaf 1] > $mean + $late_margin} {
    incr late
  }
}
puts [format "clock_balance: clk mean %.1f ps, %d delay buffers on early leaves, %d leaves more than %.0f ps late" \
  $mean $padded $late $late_margin]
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
