# ECO changes on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
set block [ord::get_db_block]

# Swap the masters that the ECO session chose
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 50 "eco: cannot swap $name to $master"
  }
  $inst swapMaster $new_master
}
source $::env(RESULTS_DIR)/5_4_eco_changes.tcl

# Rename nets that share a name with an instance
# The clock tree's leaf pads were named alike, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
