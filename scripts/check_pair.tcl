# Pair check

# Run in sta for one corner (make check-pair). Two engines abut in a
# row: the west engine's weight_out_* drive the east engine's weight_in_*, and the east
# engine's stall_out drives the west engine's stall_in. Each engine is the corner's
# Liberty model, and the clocks are propagated through the models' arcs.
set corner $::env(PAIR_CORNER)
set design $::env(DESIGN_NAME)
set model $::env(VIEWS_DIR)/${design}_$corner.lib
set constraints $::env(VIEWS_DIR)/${design}_func.sdc
set work $::env(VIEWS_DIR)/check_pair_$corner
file mkdir $work
puts "Pair check, corner $corner: $model"
foreach file [list $model $constraints] {
  if {![file exists $file]} {
    puts "  FAIL  no $file"
    exit 1
  }
}

# Clock arrival difference between neighbours
# The registers of a chain hop may lie as far apart as the skew limit allows within one
# tree, 80 ps. Of that, the two engines' own trees take 5% of up to 350 ps of insertion
# early on one side and late on the other, 35 ps, which the models' arcs carry. The other
# 45 ps may lie between the clock pins of the two engines, either way round.
set skew_limit 80.0
set insertion_limit 350.0
set derate 0.05
set offset [expr {$skew_limit - 2 * $derate * $insertion_limit}]
if {[info exists ::env(PAIR_CLOCK_OFFSET)] && $::env(PAIR_CLOCK_OFFSET) ne ""} {
  set offset $::env(PAIR_CLOCK_OFFSET)
  puts "  note  clock offset given as $offset ps"
}

# The chip's tree is held to the same clock-pin slew as the block's own sinks.
set clock_slew 60.0

# Read the core clock from the hand-off constraints
set channel [open $constraints]
set text [read $channel]
close $channel
if {![regexp -line {^create_clock -name clk -period ([0-9.]+)} $text -> period]
    || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) clk$} $text -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) clk$} $text -> hold_uncertainty]} {
  puts "  FAIL  cannot read the clock of $constraints"
  exit 1
}
puts [format "  clk %.1f ps, uncertainty %.1f ps setup, %.1f ps hold, engines' clock pins %.1f ps apart, clock slew %.1f ps" \
  $period $setup_uncertainty $hold_uncertainty $offset $clock_slew]

# Write the pair
set top ${design}_pair
set channel [open $work/$top.v w]
puts $channel "module $top (clk_west, clk_east);"
puts $channel "  input clk_west;"
puts $channel "  input clk_east;"
puts $channel "  wire \[63:0\] weight_data;"
puts $channel "  wire weight_valid;"
puts $channel "  wire weight_first;"
puts $channel "  wire stall;"
puts $channel "  $design west (.clk(clk_west), .weight_out_data(weight_data), .weight_out_valid(weight_valid),"
puts $channel "    .weight_out_first(weight_first), .stall_in(stall));"
puts $channel "  $design east (.clk(clk_east), .weight_in_data(weight_data), .weight_in_valid(weight_valid),"
puts $channel "    .weight_in_first(weight_first), .stall_out(stall));"
puts $channel "endmodule"
close $channel

read_liberty $model
read_verilog $work/$top.v
link_design $top

# Constrain the pair as the top does
# The top derates delay arcs, and so the models' clock-to-output arcs, by 5%, and
# timing checks not at all.
create_clock -name clk_west -period $period [get_ports clk_west]
create_clock -name clk_east -period $period [get_ports clk_east]
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports {clk_west clk_east}]
foreach {from to} {clk_west clk_east clk_east clk_west} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup $setup_uncertainty
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold $hold_uncertainty
}
set_timing_derate -cell_delay -net_delay -early [expr {1.0 - $derate}]
set_timing_derate -cell_delay -net_delay -late [expr {1.0 + $derate}]

# Endpoints of the two directions
set east_bound {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend east_bound "east/weight_in_data\[$bit\]"
}
lappend east_bound east/weight_in_valid east/weight_in_first
set west_bound [list west/stall_in]

set failures 0
set worst {}
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Time each direction with either engine's clock the later one
# Setup is judged at SS, hold at SS and FF. The other figures are reported.
foreach late_clock {clk_east clk_west} {
  set_clock_latency -source 0 [all_clocks]
  set_clock_latency -source $offset [get_clocks $late_clock]
  foreach {direction pins} [list "west to east" $east_bound "east to west" $west_bound] {
    foreach check {setup hold} {
      set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
      set low ""
      set low_pin ""
      set untimed {}
      foreach name $pins {
        set pin [get_pins $name]
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          lappend untimed $name
          continue
        }
        if {$low eq "" || $slack < $low} {
          set low $slack
          set low_pin $name
        }
      }
      set judged [expr {$check eq "hold" || $corner eq "ss"}]
      if {[llength $untimed]} {
        fail "$direction $check: [llength $untimed] of [llength $pins] endpoints untimed, first [lindex $untimed 0]"
        continue
      }
      set verdict [expr {$judged ? ($low >= 0 ? "ok  " : "FAIL") : "info"}]
      puts [format "  %s  %s %s, %s later: worst slack %.1f ps at %s (%d endpoints)" $verdict $direction $check \
        $late_clock $low $low_pin [llength $pins]]
      if {$judged && $low < 0} {
        incr failures
      }
      if {$judged && (![dict exists $worst $check] || $low < [dict get $worst $check])} {
        dict set worst $check $low
      }
    }
  }
}

# Show the weight hop's hold path with the east engine later
set_clock_latency -source 0 [all_clocks]
set_clock_latency -source $offset [get_clocks clk_east]
report_checks -through [get_pins east/weight_in_data[*]] -path_delay min -format full_clock_expanded

dict for {check value} $worst {
  puts [format "  worst judged %s slack at %s: %.1f ps" $check $corner $value]
}
puts "check_pair $corner: [expr {$failures ? "FAIL" : "pass"}]"
if {$failures} {
  exit 1
}
