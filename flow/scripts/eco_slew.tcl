# Slew repair of the timing ECO
#
# The flow repairs slew on estimated wires. Extraction of the routed block can still put
# a few loads over the specification's 320 ps, where a long or heavily loaded net was
# near the limit. The ECO relieves each such net by buffers: its loads are cut into
# clusters of at most ECO_SLEW_FANOUT along the longer side of their box, and each
# cluster gets a buffer of ECO_SLEW_BUFFER at its middle, so that the driver keeps only
# the buffers' inputs. ECO_SLEW_LIMIT (ps) is the target, set below the limit, since the
# new wires are known only after the ECO's route.

# Report of the pins over the target
proc eco_slew_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3 -no_line_splits
  return [sta::redirect_string_end]
}

# Pins of the report, as {pin slew limit}
# report_check_types prints one line a pin under a header. Every line is read, and a
# line that is neither header, rule, blank nor a pin with its limit, slew and slack
# stops the session, so that a change of the report cannot pass as no violation.
proc eco_slew_parse {report} {
  set pins {}
  foreach line [split $report \n] {
    set text [string trim $line]
    if {$text eq {} || [regexp {^-+$} $text] || [regexp {^max slew} $text]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack} $text]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $text \
           -> pin scene limit slew slack]} {
      lappend pins [list $pin $slew $limit]
      continue
    }
    utl::error FLW 60 "eco: unread line in the slew report: $line"
  }
  return $pins
}

# Location of a pin in microns
proc eco_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Name of a load as {instance terminal}, or {{} port}
proc eco_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list {} [get_full_name $pin]]
  }
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Nets of the pins over the target, with the reason a net is left alone
proc eco_slew_nets {violators} {
  set nets [dict create]
  foreach violator $violators {
    lassign $violator pin_name slew limit
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 61 "eco: no pin $pin_name from the slew report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      # A port pin names its own net
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {[llength $net] != 1} {
      utl::error FLW 62 "eco: no net at $pin_name"
    }
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} {
      dict set nets $net_name $slew
    }
  }
  return $nets
}

# Loads of a net and its driver
proc eco_net_pins {net_name} {
  set net [get_nets $net_name]
  set loads {}
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    } else {
      lappend drivers $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    } else {
      lappend drivers $port
    }
  }
  return [list $drivers $loads]
}

# Cut the loads into clusters along the longer side of their box
proc eco_clusters {loads fanout} {
  set points {}
  foreach pin $loads {
    lappend points [list $pin {*}[eco_pin_location $pin]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $index $points]
  set count [expr {int(ceil([llength $points] / double($fanout)))}]
  set size [expr {int(ceil([llength $points] / double($count)))}]
  set clusters {}
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    lappend clusters [lrange $points $first [expr {$first + $size - 1}]]
  }
  return $clusters
}

# Buffer the nets over the target
# Returns the buffers as {master name x y loads}, each load as {instance terminal}.
proc eco_repair_slew {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master $::env(ECO_SLEW_BUFFER)
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 63 "eco: no slew buffer $master in the libraries"
  }
  unset_dont_use [get_lib_cells $master]
  set fanout $::env(ECO_SLEW_FANOUT)
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set violators [eco_slew_parse [eco_slew_report]]
  set nets [eco_slew_nets $violators]
  puts [format "eco: %d pins on %d nets over the slew target of %s ps" \
    [llength $violators] [dict size $nets] $::env(ECO_SLEW_LIMIT)]
  set buffers {}
  foreach net_name [lsort [dict keys $nets]] {
    set net [get_nets $net_name]
    lassign [eco_net_pins $net_name] drivers loads
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      utl::error FLW 64 "eco: no net $net_name in the database"
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      puts "eco: WARNING clock net $net_name over the slew target is left to the tree"
      continue
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      puts "eco: WARNING net $net_name over the slew target has [llength $drivers] drivers and [llength $loads] loads, left alone"
      continue
    }
    set clusters [eco_clusters $loads $fanout]
    set setup_before [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
    foreach cluster $clusters {
      set pins [lmap point $cluster {lindex $point 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
      set index 1
      while {[$block findInst eco_slew_$index] ne "NULL"} {
        incr index
      }
      set name eco_slew_$index
      set names [lmap pin $pins {eco_pin_name $pin}]
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pins \
        -buffer_name $name -net_name ${name}_net -location [list $x $y]]]
      $inst rename $name
      [[$inst getFirstOutput] getNet] rename ${name}_net
      lappend buffers [list $master $name [format %.3f $x] [format %.3f $y] $names]
    }
    puts [format "eco: %s, %.1f ps, %d loads in %d clusters, setup at the loads %.1f ps before" \
      $net_name [dict get $nets $net_name] [llength $loads] [llength $clusters] $setup_before]
  }
  return $buffers
}
