# Saturation status ECO on release 1.1's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Note the cells that drive nothing already, so that the sweep leaves them alone
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}
set dead_before [dead_cells]
puts "eco: [llength $dead_before] cells of release 1.1 drive nothing"

remove_fillers
global_route -start_incremental

# Name the copies
# Cone gates keep their path with a prefix on the last name, since the gate names of the
# two syntheses overlap. New flip-flops keep the name that synthesis gave them.
set ::new_insts {}
set ::new_flops {}
set ::flop_roots {}
set ::touched_nets {}
set ::inverters_added 0

proc copy_name {name} {
  set slash [string last / $name]
  return "[string range $name 0 $slash]sat[string range $name [expr {$slash + 1}] end]"
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 300 "eco: no master $name"
  }
  return $master
}

# Build the new cells
# A flip-flop is built as the SDFH of its drive and Vt, as the flow's scan step does.
proc sat_flop {name master root} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    utl::error FLW 301 "eco: no scan twin for $master of $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 302 "eco: $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict set ::new_insts $name $inst
  lappend ::new_flops $inst
  dict set ::flop_roots $name $root
}

proc sat_cell {name master} {
  set copy [copy_name $name]
  if {[[ord::get_db_block] findInst $copy] ne "NULL"} {
    utl::error FLW 303 "eco: $copy exists already"
  }
  dict set ::new_insts $name [odb::dbInst_create [ord::get_db_block] [find_master $master] $copy]
}

# Find or make the net that a reference names
# new: a net of the copied cones; pin: the net at a pin of a release 1.1 cell; port: the
# net inside the port's buffer, or the port's own net.
proc reference_net {kind args} {
  set block [ord::get_db_block]
  switch -- $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 304 "eco: no cell $inst_name in release 1.1"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 305 "eco: no pin $pin on $inst_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "sat/$inst_name/$pin"]
        $iterm connect $net
      }
      return $net
    }
    inverted {
      set inst_name [lindex $args 0]
      set net [reference_net pin $inst_name QN]
      set inverters {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          lappend inverters [list [$inst getName] [[$inst findITerm Y] getNet]]
        }
      }
      if {[llength $inverters] > 0} {
        return [lindex [lsort -index 0 $inverters] 0 1]
      }

      # Add an inverter where release 1.1 reads the register's QN alone
      set slash [string last / $inst_name]
      set name "[string range $inst_name 0 $slash]sat_inverter[incr ::inverters_added]"
      set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_L] $name]
      dict set ::new_insts $name $inverter
      [$inverter findITerm A] connect $net
      touch $net
      set output [odb::dbNet_create $block "sat/$name"]
      [$inverter findITerm Y] connect $output
      return $output
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        utl::error FLW 306 "eco: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  utl::error FLW 307 "eco: unknown reference $kind"
}

proc sat_connect {name pin kind args} {
  set inst [dict get $::new_insts $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 308 "eco: no pin $pin on [$inst getName]"
  }
  set net [reference_net $kind {*}$args]
  $iterm connect $net
  touch $net
}

# Move a data pin of a changed register to its new cone
proc sat_target {name pin kind args} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 309 "eco: no register $name in release 1.1"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [reference_net $kind {*}$args]
  $iterm connect $net
  touch $net
  puts "eco: $name/$pin now on [$net getName]"
}

source $::env(RESULTS_DIR)/saturation_changes.tcl
puts "eco: [dict size $::new_insts] cells added, [llength $::new_flops] of them flip-flops"

# Sweep the gates that drive nothing now
set removed {}
while 1 {
  set sweep {}
  set new_names [lmap inst [dict values $::new_insts] {$inst getName}]
  foreach name [dead_cells] {
    if {$name in $new_names} {
      utl::error FLW 310 "eco: new cell $name drives nothing"
    }
    if {$name ni $dead_before} {
      lappend sweep $name
    }
  }
  if {[llength $sweep] == 0} {
    break
  }
  foreach name $sweep {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
      utl::error FLW 311 "eco: register $name drives nothing after the edits"
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed $name
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $removed] gates removed"

# Drop the nets left without pins
set dropped 0
foreach name [dict keys $::touched_nets] {
  set net [dict get $::touched_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched_nets $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped nets dropped"

# Place each new cell at the middle of the cells it connects to
# Cells that connect only to new cells take the middle of those, in a few rounds.
proc net_middle {inst locations} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_name [$other_inst getName]
      if {[dict exists $locations $other_name]} {
        lassign [dict get $locations $other_name] other_x other_y
      } elseif {[$other_inst isPlaced]} {
        lassign [$other_inst getLocation] other_x other_y
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set locations {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst [dict values $::new_insts] {
    set middle [net_middle $inst $locations]
    if {$middle ne {}} {
      dict set locations [$inst getName] $middle
    }
  }
}
set new_names {}
foreach inst [dict values $::new_insts] {
  dict set new_names [$inst getName] 1
}

# Find the clock root of each register: the clock gate or port behind its buffers
# Clock gates that the tree builder cloned keep their name with a _split suffix.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_split[0-9]+$} [$driver_inst getName] {} root
      return $root
    }
    set net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && ![dict exists $new_names [$inst getName]]} {
    dict lappend roots [clock_root $inst] $inst
  }
}

# Choose a leaf net for each new flip-flop and place it among that leaf's sinks
# The nearest leaf of the flip-flop's own clock gate or root takes it, unless that leaf has
# taken three new sinks already. Placed at the middle of its data nets, a flip-flop could
# lie 27 um from the leaf, and ten of them on one clone of a gate took its clock pins to
# 82 ps of slew.
set leaf_load_limit 3
set leaf_load {}
set ::flop_leaf {}
set ::flop_neighbour {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::new_flops] {
  set name [$inst getName]
  set root [dict get $::flop_roots $name]
  if {![dict exists $roots $root]} {
    utl::error FLW 314 "eco: no register of release 1.1 on clock root $root for $name"
  }
  lassign [dict get $locations $name] x y
  set best {}
  foreach register [dict get $roots $root] {
    set net [[$register findITerm CLK] getNet]
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $leaf_load_limit} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    set d [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $register $net]
    }
  }
  if {$best eq {}} {
    utl::error FLW 316 "eco: every leaf of $root is full for $name"
  }
  lassign $best d register net
  dict incr leaf_load [$net getName]
  dict set ::flop_leaf $name $net
  dict set ::flop_neighbour $name $register
  dict set locations $name [$register getLocation]
}

# Place the gates again at the middle of their nets, with the flip-flops at their leaves
for {set round 0} {$round < 2} {incr round} {
  foreach inst [dict values $::new_insts] {
    if {$inst in $::new_flops} {
      continue
    }
    set middle [net_middle $inst $locations]
    if {$middle ne {}} {
      dict set locations [$inst getName] $middle
    }
  }
}

foreach inst [dict values $::new_insts] {
  if {![dict exists $locations [$inst getName]]} {
    utl::error FLW 312 "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $locations [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalise the new cells around the locked old ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name [dict keys $::new_insts] {
  set inst [dict get $::new_insts $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 313 "eco: [$inst getName] is [$inst getPlacementStatus]"
  }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst [dict values $::new_insts] {
  lassign [$inst getLocation] x y
  lassign [dict get $locations [$inst getName]] want_x want_y
  set moved [expr {max($moved, (abs($x - $want_x) + abs($y - $want_y)) / double($dbu))}]
}
puts [format "eco: new cells placed at most %.2f um from the middle of their nets" $moved]

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set best NULL
  set best_distance 0
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Clock each new flip-flop from its leaf net, and take its scan enable from its neighbour
# there
foreach inst $::new_flops {
  set neighbour [dict get $::flop_neighbour [$inst getName]]
  set clock_net [dict get $::flop_leaf [$inst getName]]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  set enable_net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
  puts [format "eco: %s clocked by %s beside %s, %.1f um away" [$inst getName] [$clock_net getName] \
    [$neighbour getName] [expr {[distance $inst $neighbour] / double($dbu)}]]
}

# Put each new flip-flop into a chain of its clock domain, ahead of its nearest chain member
# Every new flip-flop is on clk, whose chains hold only clk flip-flops.
set domain {}
foreach root [dict keys $roots] {
  if {$root ne "axi_clk"} {
    foreach flop [dict get $roots $root] {
      lappend domain $flop
    }
  }
}
foreach inst $::new_flops {
  set next [nearest $inst $domain]
  set scan_input [$next findITerm SI]
  set previous [$scan_input getNet]
  [$inst findITerm SI] connect $previous
  $scan_input disconnect
  set output [[$inst findITerm QN] getNet]
  $scan_input connect $output
  touch $previous
  touch $output
  puts "eco: [$inst getName] in the chain ahead of [$next getName]"
}

# Keep the lists that the ECO configuration names
set file [open $::env(RESULTS_DIR)/saturation_cells.txt w]
foreach inst $::new_flops {
  puts $file "added [$inst getName]"
}
foreach name [dict keys $::new_insts] {
  set inst [dict get $::new_insts $name]
  if {$inst ni $::new_flops} {
    puts $file "gate [$inst getName]"
  }
}
foreach name $removed {
  puts $file "removed $name"
}
close $file

set file [open $::env(RESULTS_DIR)/saturation_nets.txt w]
foreach name [lsort [dict keys $::touched_nets]] {
  puts $file $name
}
close $file
puts "eco: [dict size $::touched_nets] nets touched"

orfs_write_db $::env(RESULTS_DIR)/5_3_eco_edit.odb
if {[info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY) eq "1"} {
  puts "eco: stopping after the edits"
  exit
}

# Add the nets that earlier attempts found without pin access
set access_file $::env(RESULTS_DIR)/saturation_access_nets.txt
set attempt 1
file delete $::env(RESULTS_DIR)/saturation_retry
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [read $file] \n] {
    if {[string match "attempt *" $line]} {
      incr attempt
    } elseif {$line ne {}} {
      set net [$block findNet $line]
      if {$net eq "NULL"} {
        utl::error FLW 321 "eco: no net $line from an earlier attempt"
      }
      dict set ::touched_nets $line $net
    }
  }
  close $file
  puts "eco: attempt $attempt"
}

# Route the touched nets again
# Every net that gained or lost a pin loses its wires and is routed on new guides; the
# router's later passes also move the wires of neighbours where they conflict.
foreach net [dict values $::touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_saturation_route_drc.rpt

# Stop for another attempt after DRT-1231
# A new cell can take the access points of a neighbour's pin, and the router then stops on
# that pin. Its net is listed, and the next attempt removes its wires too.
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    utl::error FLW 322 "eco: detailed route stopped with $message"
  }
  set new_nets {}
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    set net NULL
    if {$inst ne "NULL" && [$inst findITerm [string range $pin $slash+1 end]] ne "NULL"} {
      set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    } elseif {[$block findBTerm [string range $pin $slash+1 end]] ne "NULL"} {
      set net [[$block findBTerm [string range $pin $slash+1 end]] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 323 "eco: no net at $pin after DRT-1231"
    }
    if {![dict exists $::touched_nets [$net getName]] && [$net getName] ni $new_nets} {
      lappend new_nets [$net getName]
    }
  }
  if {[llength $new_nets] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    utl::error FLW 324 "eco: DRT-1231 in attempt $attempt"
  }
  set file [open $access_file a]
  puts $file "attempt $attempt"
  foreach name $new_nets {
    puts $file $name
  }
  close $file
  close [open $::env(RESULTS_DIR)/saturation_retry w]
  utl::error FLW 325 "eco: DRT-1231 on [join $new_nets], listed for attempt [expr {$attempt + 1}]"
}

# Repair antennas as the flow does
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 320 "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
