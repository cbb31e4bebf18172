# Power of every instance by class, with the register clock-pin part split out
#
# Reads the final database, its TT parasitics and the workload's pin activity that the
# sign-off command's power check wrote, and writes one line per instance:
#   instance cell class internal_w switching_w leakage_w clock_pin_w clock_driver
# class is macro, tree (a buffer or inverter on a clock net), gate (a clock gate),
# register, or logic. clock_pin_w is a register's internal power with its data, scan and
# output pins held still, which leaves what its clock pin costs. clock_driver is the
# instance that drives a register's or an SRAM's clock pin: a clock gate or a buffer.
#
# Inputs come from the environment: POWER_ODB, POWER_SPEF, POWER_ACTIVITY, POWER_OUT.

# With POWER_SPEF empty, as for a database before routing, the wires are estimated from
# the placement with the platform's layer resistance and capacitance.
if {![info exists ::env(POWER_SPEF)]} {
  set ::env(POWER_SPEF) ""
}
foreach var {POWER_ODB POWER_ACTIVITY POWER_OUT FLOW_HOME} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "power_split: $var is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
  if {![file exists $file]} {
    puts "power_split: $file is missing"
    exit 1
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "power_split: no single TT library for $kind $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(POWER_ODB)
if {$::env(POWER_SPEF) ne ""} {
  # The extracted parasitics name hierarchy with their own divider
  set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
create_clock -name clk -period 0.8889 [get_ports clk]
create_clock -name axi_clk -period 1.7778 [get_ports axi_clk]
# Port drivers and loads, from the specification's port limits
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 0.004 [all_outputs]
set_propagated_clock [all_clocks]

# The activity file sets every pin's activity from the workload's simulation
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Clock network: walk from the clock ports through buffers, inverters and clock gates
set block [ord::get_db_block]
array set class {}
set frontier {}
foreach port {clk axi_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists class($name)]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set class($name) gate
      lappend frontier [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set class($name) tree
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

proc instance_class {inst} {
  set name [$inst getName]
  if {[info exists ::class($name)]} {
    return $::class($name)
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return [expr {[string match ICG* [$master getName]] ? "gate" : "register"}]
  }
  return logic
}

set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach sta_inst [sta::network_leaf_instances] {
  if {[$sta_inst liberty_cell] eq "NULL"} continue
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set kind [instance_class $inst]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  set driver ""
  if {$kind eq "register" || $kind eq "macro"} {
    set clock_iterm [$inst findITerm [expr {$kind eq "macro" ? "clk" : "CLK"}]]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      set source [[$clock_iterm getNet] getFirstOutput]
      if {$source ne "NULL"} {
        set driver [[$source getInst] getName]
      }
    }
  }
  lappend rows [list [$inst getName] [$master getName] $kind $internal $switching $leakage $driver]
  if {$kind eq "register"} {
    lappend registers $sta_inst
  }
}

# Hold every register pin but the clock still, and read the clock pin's part
foreach reg $registers {
  foreach pin [get_pins -of_objects $reg] {
    if {[$pin is_pwr_gnd]} continue
    set port [get_property $pin lib_pin_name]
    if {$port ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
array set clock_pin {}
foreach reg $registers {
  lassign [sta::instance_power $reg $scene] internal switching leakage total
  set clock_pin([[sta::sta_to_db_inst $reg] getName]) $internal
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tclock_driver"
foreach row $rows {
  lassign $row name cell kind internal switching leakage driver
  set key [string map {\\ {}} $name]
  set part [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0}]
  puts $out [join [list $key $cell $kind $internal $switching $leakage $part [string map {\\ {}} $driver]] \t]
}
close $out
puts "power_split: [llength $rows] instances, [llength $registers] registers"
exit 0
