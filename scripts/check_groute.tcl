# Global route check

# Run inside the flow's environment (make check-groute), before any detailed route.
# CHECK_DB is the globally routed database with its guides and the global route's log.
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
read_guides $::env(CHECK_GUIDES)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Report slack at each corner
foreach {scene kind limit} [list slow max $setup_limit fast min $hold_limit slow min $hold_limit] {
  sta::redirect_string_begin
  report_worst_slack -$kind -scenes $scene -digits 1
  report_tns -$kind -scenes $scene -digits 1
  set report [sta::redirect_string_end]
  regexp {worst slack \S+ (\S+)} $report -> slack
  regexp {tns \S+ (\S+)} $report -> tns
  set name [expr {$kind eq "max" ? "setup" : "hold"}]
  judge [expr {$slack >= $limit}] [format "%s at %s: worst slack %s ps, total %s ps, limit %s ps" $name $scene $slack $tns $limit]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

puts "check_groute: $failures failed"
if {$failures > 0} {
  exit 1
}
