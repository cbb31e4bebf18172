# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so neighbours in a chain
# often sit on different leaves, and each such hop needs hold buffers in shift. Each
# chain keeps its flip-flops, and the flip-flops of one leaf are made consecutive, in the
# order in which the chain first reached that leaf.
set block [ord::get_db_block]

# Find the scan input that a net reaches, through buffers
proc next_scan_input {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $buffers]
      }
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $buffers]
}

# Find the port buffer or port that a chain's last net drives
proc scan_out_sink {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

set first_stages {}
foreach port {rst_n axi_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
            lappend first_stages [[$load getInst] getName]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$inst getName]
      }
    }
  }
}

set total_hops 0
set total_crossings_before 0
set total_crossings_after 0
for {set chain 0} {$chain < 16} {incr chain} {

  # Trace the chain from its scan-in port
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set start_net [$in_bterm getNet]
  foreach iterm [$start_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set start_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  set spare_buffers {}
  set net $start_net
  while {1} {
    lassign [next_scan_input $net] scan_input buffers
    if {$scan_input eq ""} {
      set tail_nets [list $net]
      foreach buffer $buffers {
        lappend tail_nets [[$buffer findITerm Y] getNet]
      }
      lappend spare_buffers {*}$buffers
      break
    }
    set flop [$scan_input getInst]
    if {$flop in $flops} {
      utl::error FLW 40 "scan chain $chain loops at [$flop getName]"
    }
    lappend flops $flop
    lappend spare_buffers {*}$buffers
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    utl::error FLW 41 "scan chain $chain has [llength $flops] flip-flops"
  }
  set out_sink [scan_out_sink "scan_out\[$chain\]"]
  if {[$out_sink getNet] ni $tail_nets} {
    utl::error FLW 42 "scan chain $chain does not end on scan_out\[$chain\]"
  }

  # Group the flip-flops by leaf, in the order of first arrival
  set groups [dict create]
  set before 0
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr before
    }
    set previous_leaf $leaf
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }

  # Keep a synchronizer's first stage off the end
  set last [expr {[llength $order] - 1}]
  if {[[lindex $order $last] getName] in $first_stages} {
    set order [linsert [lrange $order 0 [expr {$last - 1}]] [expr {$last - 1}] [lindex $order $last]]
  }

  # Stitch again
  set previous $start_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $out_sink disconnect
  $out_sink connect $previous

  # Remove buffers that served only the old order
  set removed 1
  while {$removed} {
    set removed 0
    foreach buffer $spare_buffers {
      set output_net [[$buffer findITerm Y] getNet]
      set loads [llength [$output_net getBTerms]]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set spare_buffers [lsearch -all -inline -not -exact $spare_buffers $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set removed 1
        break
      }
    }
  }

  set after [expr {[dict size $groups] - 1}]
  puts "scan_order: chain $chain, [llength $order] flip-flops, leaf changes $before before and $after after"
  incr total_hops [llength $order]
  incr total_crossings_before $before
  incr total_crossings_after $after
}
puts "scan_order: $total_hops flip-flops, leaf changes $total_crossings_before before and $total_crossings_after after"
