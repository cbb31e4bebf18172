# Global route check

# Run inside the flow's environment (make check-groute), before any detailed route.
# CHECK_DB is the globally routed database and GROUTE_LOG the global route's log.
# Slack limits are in ps.
set setup_limit [expr {[info exists ::env(SETUP_LIMIT)] ? $::env(SETUP_LIMIT) : 0.0}]
set hold_limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.0}]
set failures 0

proc judge {ok message} {
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the overflow from the global route's final report
puts "Congestion, $::env(GROUTE_LOG)"
set overflow ""
set channel [open $::env(GROUTE_LOG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> resource demand usage max_h max_v total]} {
    set overflow $total
    set final_usage $usage
  }
}
close $channel
if {$overflow eq ""} {
  judge 0 "no congestion report found in the log"
} else {
  judge [expr {$overflow == 0}] "overflow $overflow at $final_usage% usage"
}

# Time the database with global-route parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_DB)] [file rootname [file tail $::env(CHECK_DB)]].sdc
puts "Timing, $::env(CHECK_DB)"
set_propagated_clock [all_clocks]

# Estimate parasitics from the guides stored in the database
# read_guides on the guide file would replace them with guides that carry no vias, and the
# estimate then comes out wrong (GRT-0008).
estimate_parasitics -global_routing

# Report slack at each corner
# The worst slack of a corner is the least slack among the endpoints that report_checks
# lists for it.
proc worst_slack {delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end
  set report [sta::redirect_string_end]
  set worst ""
  foreach line [split $report "\n"] {
    if {[regexp {^\S+( \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> cell required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
report_tns -max -digits 1
report_tns -min -digits 1
foreach {delay scene limit} [list max slow $setup_limit min fast $hold_limit min slow $hold_limit] {
  set slack [worst_slack $delay $scene]
  set name [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$slack eq ""} {
    judge 0 "$name at $scene: no path reported"
  } else {
    judge [expr {$slack >= $limit}] [format "%s at %s: worst slack %.1f ps, limit %s ps" $name $scene $slack $limit]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

puts "check_groute: $failures failed"
if {$failures > 0} {
  exit 1
}
