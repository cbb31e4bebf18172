# Clock crossing report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/scripts/views_load.tcl
set corner $::env(VIEWS_CORNER)
set short [corner_short_name $corner]
set design $::env(DESIGN_NAME)
puts "Crossing report, corner $short"
load_block $corner $::env(VIEWS_DB)
load_constraints func
# With extracted parasitics, the SPEF that the corner's model session wrote is read back.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  set spef $::env(VIEWS_DIR)/${design}_$short.spef
  if {![file exists $spef]} {
    puts "  FAIL  no parasitics $spef"
    exit 1
  }
  read_spef $spef
} else {
  load_parasitics ""
}

# Worst slack of one direction: {setup hold}, each "" where no path is timed
proc crossing_slacks {from to} {
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend result ""
    } else {
      lappend result [get_property [lindex $paths 0] slack]
    }
  }
  return $result
}

proc all_crossings {} {
  lassign [crossing_slacks clk axi_clk] into_axi_setup into_axi_hold
  lassign [crossing_slacks axi_clk clk] into_clk_setup into_clk_hold
  return [list $into_axi_setup $into_axi_hold $into_clk_setup $into_clk_hold]
}

set failed 0
set slacks [all_crossings]
lassign $slacks into_axi_setup into_axi_hold into_clk_setup into_clk_hold
foreach value $slacks {
  if {$value eq ""} {
    puts "  FAIL  a direction has no timed path"
    exit 1
  }
}
puts [format "  clk to axi_clk: setup %.1f ps, hold %.1f ps" $into_axi_setup $into_axi_hold]
puts [format "  axi_clk to clk: setup %.1f ps, hold %.1f ps" $into_clk_setup $into_clk_hold]
# Find the offset permitted each way
# With axi_clk late by d at its pin, the paths into axi_clk gain d of setup and lose d of
# hold, and the paths into clk lose d of setup and gain d of hold.
set late [expr {min($into_axi_hold, $into_clk_setup)}]
set early [expr {min($into_axi_setup, $into_clk_hold)}]
puts [format "  permitted offset: axi_clk up to %.1f ps later than clk, up to %.1f ps earlier" $late $early]

# Confirm each offset, and 1 ps more, as source latency on axi_clk
# CROSSING_SHIFT (ps) is added to both offsets before they are confirmed, to see the
# check fail.
set error 0.0
if {[info exists ::env(CROSSING_SHIFT)] && $::env(CROSSING_SHIFT) ne ""} {
  set error $::env(CROSSING_SHIFT)
  puts "  note  both offsets moved by $error ps before they are confirmed"
}
foreach {name offset} [list later [expr {$late + $error}] earlier [expr {-$early - $error}]] {
  foreach extra {0 1} {
    set shift [expr {$offset + ($offset >= 0 ? $extra : -$extra)}]
    set_clock_latency -source $shift [get_clocks axi_clk]
    set worst [tcl::mathfunc::min {*}[all_crossings]]
    set expected [expr {$extra ? "below zero" : "zero or more"}]
    set ok [expr {$extra ? $worst < 0 : $worst >= -0.05}]
    puts [format "  axi_clk %s by %.1f ps: worst crossing slack %.1f ps (expected %s)" $name [expr {abs($shift)}] $worst $expected]
    if {!$ok} {
      puts "  FAIL  the offset does not act on the crossing paths as computed"
      set failed 1
    }
  }
}
set_clock_latency -source 0 [get_clocks axi_clk]
puts "report_crossing $short: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
