# Port arcs

# Used by the views (write_views.tcl), the model check and the pair check, in openroad
# and in sta. Every arc is read from the timer's own slack at a port, with the port
# constrained against one clock at a time, no outside delay and no uncertainty:
#   setup  = period - setup slack at the input
#   hold   = - hold slack at the input
#   output = period - setup slack at the output (late), hold slack at the output (early)

set ::port_clocks {clk axi_clk}

# The reset ports are bounded from the pin in the constraints. For the arcs, that bound
# is replaced by the timing of the first synchronizer stage against its own clock, so
# that the top times the resets like any other input. Their hold stays false.
set ::reset_ports {rst_n axi_rst_n}

proc port_name {port} {
  return [get_full_name $port]
}

# Bus name and bit of a port, the bit empty for a single port
proc port_base {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

# Inputs other than the clocks
proc data_inputs {} {
  set ports {}
  foreach port [all_inputs] {
    if {[port_name $port] ni $::port_clocks} {
      lappend ports $port
    }
  }
  return $ports
}

# Inputs with a timed path against the clock that the ports are referred to
# The paths between the clocks are false for the arcs, so each clock has its own list:
# an input that reaches only axi_clk registers has no path while the ports are referred
# to clk. The list of each clock is found once.
proc read_inputs {} {
  if {![info exists ::port_reference]} {
    error "read_inputs needs the ports referred to a clock (constrain_ports_to)"
  }
  if {![dict exists $::read_inputs $::port_reference]} {
    set ports {}
    foreach port [data_inputs] {
      if {[llength [find_timing_paths -from $port -path_delay min_max]]} {
        lappend ports $port
      }
    }
    dict set ::read_inputs $::port_reference $ports
  }
  return [dict get $::read_inputs $::port_reference]
}
set ::read_inputs {}

proc clock_ports {} {
  return [get_ports $::port_clocks]
}

# Constrain the ports for arcs
proc prepare_port_arcs {} {
  foreach from $::port_clocks {
    foreach to $::port_clocks {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set resets [get_ports $::reset_ports]
  unset_path_exceptions -setup -from $resets
}

# Refer every port delay to one clock
proc constrain_ports_to {clock} {
  set ::port_reference $clock
  set_input_delay 0 -clock [get_clocks $clock] [data_inputs]
  set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
}

# A slack, or "" where no constrained path passes the port
proc port_slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Arcs of the inputs against one clock at the present slews
# Returns {port {setup_rise v setup_fall v hold_rise v hold_fall v}}, an entry only
# where a path exists. An input with no timed path at all is left out, because the
# timer gives its port a slack of zero under a driving cell.
proc input_arcs {period} {
  set arcs {}
  foreach port [read_inputs] {
    set name [port_name $port]
    foreach {kind property} {setup_rise slack_max_rise setup_fall slack_max_fall
                             hold_rise slack_min_rise hold_fall slack_min_fall} {
      set slack [port_slack $port $property]
      if {$slack eq ""} {
        continue
      }
      if {[string match setup* $kind]} {
        dict set arcs $name $kind [expr {$period - $slack}]
      } else {
        dict set arcs $name $kind [expr {-$slack}]
      }
    }
  }
  return $arcs
}

# Arcs and slews of the outputs against one clock at the present loads
proc output_arcs {period} {
  set arcs {}
  foreach port [all_outputs] {
    set name [port_name $port]
    foreach edge {rise fall} {
      set late [port_slack $port slack_max_$edge]
      set early [port_slack $port slack_min_$edge]
      if {$late ne ""} {
        dict set arcs $name late_$edge [expr {$period - $late}]
        dict set arcs $name late_slew_$edge [get_property $port slew_max_$edge]
      }
      if {$early ne ""} {
        dict set arcs $name early_$edge $early
        dict set arcs $name early_slew_$edge [get_property $port slew_min_$edge]
      }
    }
  }
  return $arcs
}
