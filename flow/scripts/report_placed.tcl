# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_DB)] 2_floorplan.sdc
estimate_parasitics -placement

# Report slack at each corner
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the worst setup paths at SS, one per endpoint group
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew}

# Count cells by threshold voltage
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Report functional paths alone
# The scan enable reaches every flop unbuffered until repair_design runs after global
# placement, so its paths hide the functional ones here.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew}
