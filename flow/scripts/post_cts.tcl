# After the clock tree

set block [ord::get_db_block]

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

# Hang each SRAM clock pin on the leaf of its nearest register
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
  $pin connect $best
  puts [format "post_cts: %s/clk on %s, %.1f um from its nearest register" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DEWBERRY_SDC)
estimate_parasitics -placement
report_clock_latency -clocks {clk axi_clk}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold against them
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
