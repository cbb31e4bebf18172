# Flow checks on the placed database

set mode $::env(SIGNOFF_MODE)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the placed database and the libraries of both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
puts "check: $::env(RESULTS_DIR)/3_3_place_gp.odb in mode $mode"

# Count queries that match nothing while the constraints are read
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::checked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      puts "FAIL: COMMAND $args matches nothing"
      incr ::unmatched
    }
    return $result
  }]
}
read_sdc $::env(DEWBERRY_SDC)
puts "check: constraints that match nothing: $unmatched"
incr failures $unmatched

# Check that every endpoint is constrained and every register clocked
# In shift, OpenSTA passes no edge through a clock gate whose test enable is held high,
# so the registers behind the gates look unclocked there. Sign-off times them.
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set report [sta::redirect_string_end]
  puts $report
  foreach line [split $report "\n"] {
    if {[regexp -nocase {unconstrained endpoint|no clock|unclocked|combinational loop} $line]} {
      fail "check_setup: $line"
    }
  }
  puts "check: unconstrained endpoints and unclocked registers in func"
}

# Check the SRAM placement
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  puts "check: macro $name at ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]) [$inst getOrient] [$inst getPlacementStatus]"
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {![$inst isFixed]} {
    fail "$name may still move ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  fail "found [llength $macros] SRAMs, expected 8"
}

# Check the supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "check: unconnected supply pins: $unconnected"
if {$unconnected >= 10} {
  fail "$unconnected supply pins in all are unconnected"
}
# Cells are not yet on their rows after global placement, so the grid is checked alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

puts "flow checks ($mode): $failures failed"
if {$failures > 0} {
  exit 1
}
