# Clock tree check

# Run inside the flow's environment with the slow corner alone (make check-clock).
# CHECK_DB is the database with the built tree, timed with placement parasitics and clock
# wires on M5 as in the flow. Limits are in ps.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set failures 0
set checks 0

proc pass_or_fail {ok message} {
  incr ::checks
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the database at SS
if {$::env(CORNERS) ne "slow"} {
  puts "  FAIL  check_clock needs CORNERS=slow, got $::env(CORNERS)"
  exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
puts "Clock tree of $::env(CHECK_DB) at SS"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the sinks of each clock
# Sinks are the register clock pins and the SRAM clock pins. Clock gates are inner nodes
# of the tree, not sinks.
set block [ord::get_db_block]
set sinks {}
foreach clock {clk axi_clk} {
  dict set sinks $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend sinks $clock [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && "[$inst getName]/clk" ni [dict get $sinks clk]} {
    dict lappend sinks clk "[$inst getName]/clk"
  }
}

# Measure the latency at each sink
# The late arrival of the rising edge is taken, with the constraints' derates.
set means {}
foreach clock {clk axi_clk} {
  set names [dict get $sinks $clock]
  puts "Clock $clock: [llength $names] sinks"
  if {[llength $names] == 0} {
    pass_or_fail 0 "$clock reaches no sink"
    continue
  }
  set sum 0.0
  set count 0
  set unclocked {}
  set arrivals {}
  set low_pin ""
  set high_pin ""
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked $name
      continue
    }
    set sum [expr {$sum + $arrival}]
    lappend arrivals $arrival
    incr count
    if {$low_pin eq "" || $arrival < $low} {
      set low $arrival
      set low_pin $name
    }
    if {$high_pin eq "" || $arrival > $high} {
      set high $arrival
      set high_pin $name
    }
  }
  pass_or_fail [expr {[llength $unclocked] == 0}] "$clock sinks without a clock arrival: [llength $unclocked] [lrange $unclocked 0 2]"
  if {$count == 0} {
    continue
  }
  set mean [expr {$sum / $count}]
  dict set means $clock $mean
  puts [format "  latency mean %.1f ps, min %.1f ps (%s), max %.1f ps (%s)" $mean $low $low_pin $high $high_pin]
  set arrivals [lsort -real $arrivals]
  set percentiles {}
  foreach percent {1 5 50 95 99} {
    lappend percentiles [format "%d%% %.1f" $percent [lindex $arrivals [expr {($count - 1) * $percent / 100}]]]
  }
  puts "  latency percentiles (ps): [join $percentiles {, }]"
  pass_or_fail [expr {$mean <= $insertion_limit}] [format "%s mean insertion delay %.1f ps, limit %.1f ps" $clock $mean $insertion_limit]
  pass_or_fail [expr {$high <= $insertion_limit}] [format "%s largest insertion delay %.1f ps, limit %.1f ps" $clock $high $insertion_limit]
  pass_or_fail [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f ps, limit %.1f ps" $clock [expr {$high - $low}] $skew_limit]

  # Report the SRAM clock pins against the mean
  foreach name $names {
    if {[string match */u_ram/clk $name]} {
      puts [format "  SRAM %s %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
    }
  }
}

# Compare the two clocks
# The AXI slave and the core exchange data on related edges, so their trees must land
# together as well.
if {[dict size $means] == 2} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means clk]}]
  pass_or_fail [expr {abs($offset) <= $skew_limit}] [format "axi_clk mean less clk mean %.1f ps, limit %.1f ps" $offset $skew_limit]
}

puts "check_clock: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
