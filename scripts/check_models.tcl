# Model check

# Run in the flow's environment for one corner (make check-model). The block role times
# VIEWS_DB flat with its parasitics and the constraints of mode func, and then starts
# sta in the model role, which times the corner's Liberty model alone under the same
# port drivers and loads and with the top's derates. Both report every port arc the same
# way, and the block role compares them.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/scripts/port_arcs.tcl
set role [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : "block"}]

# The top derates delay arcs by 5% and timing checks not at all.
set top_derate 0.05

# Arcs of every port: {port {clock {kind value}}}
proc all_port_arcs {} {
  set arcs {}
  foreach clock $::port_clocks {
    constrain_ports_to $clock
    set period [get_property [get_clocks $clock] period]
    dict for {name values} [input_arcs $period] {
      dict for {kind value} $values {
        dict set arcs $name $clock $kind $value
      }
    }
    dict for {name values} [output_arcs $period] {
      dict for {kind value} $values {
        if {![string match *slew* $kind]} {
          dict set arcs $name $clock $kind $value
        }
      }
    }
  }
  return $arcs
}

if {$role eq "model"} {
  foreach library $::env(CHECK_LIBRARIES) {
    read_liberty $library
  }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
  foreach {clock period} $::env(CHECK_PERIODS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -cell_delay -net_delay -early [expr {1.0 - $top_derate}]
  set_timing_derate -cell_delay -net_delay -late [expr {1.0 + $top_derate}]
  lassign $::env(CHECK_DRIVER) cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs]
  set_load $::env(CHECK_INPUT_LOAD) [all_inputs]
  set_load $::env(CHECK_OUTPUT_LOAD) [all_outputs]
  prepare_port_arcs

  # Report the model's own ports
  foreach port [get_lib_pins $::env(CHECK_CELL)/*] {
    puts [format "port %s %s %.4f" [get_full_name $port] [get_property $port direction] [get_property $port capacitance]]
  }
  dict for {name clocks} [all_port_arcs] {
    dict for {clock values} $clocks {
      dict for {kind value} $values {
        puts [format "arc %s %s %s %.4f" $name $clock $kind $value]
      }
    }
  }
  puts "model done"
  exit 0
}

# Block role
source $root/flow/scripts/views_load.tcl
set tolerance 5.0
set corner $::env(VIEWS_CORNER)
set short [corner_short_name $corner]
set design $::env(DESIGN_NAME)
set model $::env(VIEWS_DIR)/${design}_$short.lib
set work $::env(VIEWS_DIR)/check_model_$short
file mkdir $work
puts "Model check, corner $short: $model"
if {![file exists $model]} {
  puts "  FAIL  no model $model"
  exit 1
}

# Take the port drivers and loads from the constraints
set channel [open $::env(DEWBERRY_SDC)]
set constraints [read $channel]
close $channel
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]} $constraints -> driver_cell driver_pin]
    || ![regexp -line {^\s*set_load\s+(\S+)\s+\[all_inputs\]} $constraints -> input_load]
    || ![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $constraints -> output_load]} {
  puts "  FAIL  cannot read the port drivers and loads from $::env(DEWBERRY_SDC)"
  exit 1
}
puts "  port conditions: driver $driver_cell/$driver_pin, loads $input_load fF in, $output_load fF out"

# Move one arc in a copy of the model
# MOVE_ARC is PORT:PS and shifts the first delay or constraint table of that pin.
if {[info exists ::env(MOVE_ARC)] && $::env(MOVE_ARC) ne ""} {
  if {![regexp {^(.+):(-?[0-9.]+)$} $::env(MOVE_ARC) -> moved_port shift]} {
    puts "  FAIL  MOVE_ARC is $::env(MOVE_ARC), expected PORT:PS"
    exit 1
  }
  set channel [open $model]
  set text [read $channel]
  close $channel
  set start [string first "pin (\"$moved_port\")" $text]
  if {$start < 0 || ![regexp -indices -start $start \
      {(?:cell_rise|cell_fall|rise_constraint|fall_constraint) \(\w+\) \{\s*values \(([^;]*)\) ;} $text -> table]} {
    puts "  FAIL  MOVE_ARC names no pin with an arc: $moved_port"
    exit 1
  }
  lassign $table from to
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [string range $text $from $to]] {
    set values [lmap value [regexp -all -inline {\-?[0-9]+\.[0-9]+} $row] {format %.3f [expr {$value + $shift}]}]
    lappend rows "\"[join $values {, }]\""
  }
  set model $work/${design}_${short}_moved.lib
  set channel [open $model w]
  puts -nonewline $channel [string replace $text $from $to [join $rows ", "]]
  close $channel
  puts "  note  first arc of $moved_port moved by $shift ps in $model"
}

# Time the block flat
# Port delays are set by the arc procedures, since OpenSTA can't replace a delay that has
# a reference pin. The loads are set before the parasitics are read, as the timer reduces
# each net with the loads of the moment.
load_block $corner $::env(VIEWS_DB)
load_constraints func {set_input_delay set_output_delay}
load_parasitics $work/${design}_$short.spef
prepare_port_arcs
set periods {}
foreach clock $::port_clocks {
  lappend periods $clock [get_property [get_clocks $clock] period]
}
set block_arcs [all_port_arcs]
set arc_count 0
set channel [open $work/block_arcs.txt w]
dict for {name clocks} $block_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      puts $channel [format "arc %s %s %s %.4f" $name $clock $kind $value]
      incr arc_count
    }
  }
}
close $channel
set block_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set block_ports [port_name $port] [get_property $port direction]
}
puts "  block: [dict size $block_ports] ports, $arc_count arcs"

# Write a wrapper for the model
set buses {}
dict for {name direction} $block_ports {
  lassign [port_base $name] base bit
  dict set buses $base direction $direction
  if {$bit ne ""} {
    dict set buses $base bits $bit 1
  }
}
set top ${design}_model_check
set wrapper $work/$top.v
set channel [open $wrapper w]
puts $channel "module $top ([join [lsort [dict keys $buses]] {, }]);"
foreach base [lsort [dict keys $buses]] {
  set direction [dict get $buses $base direction]
  if {[dict exists $buses $base bits]} {
    set bits [lsort -integer [dict keys [dict get $buses $base bits]]]
    puts $channel "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
  } else {
    puts $channel "  $direction $base;"
  }
}
puts $channel "  $design engine ([join [lmap base [lsort [dict keys $buses]] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel

# Time the model
set ::env(CHECK_ROLE) model
set ::env(CHECK_LIBRARIES) [corner_library_files $corner]
set ::env(CHECK_MODEL) $model
set ::env(CHECK_WRAPPER) $wrapper
set ::env(CHECK_TOP) $top
set ::env(CHECK_CELL) $design
set ::env(CHECK_PERIODS) $periods
set ::env(CHECK_DRIVER) [list $driver_cell $driver_pin]
set ::env(CHECK_INPUT_LOAD) $input_load
set ::env(CHECK_OUTPUT_LOAD) $output_load
set report_file $work/model_arcs.txt
puts "  timing the model in sta, report $report_file"
if {[catch {exec sta -no_splash -exit [info script] > $report_file 2>@1} message]} {
  puts "  FAIL  sta stopped on the model: $message"
  exit 1
}

# Parse the model's report
set model_arcs {}
set model_ports {}
set unparsed {}
set done 0
set channel [open $report_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^arc (\S+) (\S+) (\S+) (\S+)$} $line -> name clock kind value] && [string is double -strict $value]} {
    dict set model_arcs $name $clock $kind $value
  } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name direction capacitance]} {
    dict set model_ports $name [list $direction $capacitance]
  } elseif {$line eq "model done"} {
    set done 1
  } elseif {[regexp {^(arc|port) } $line] || [regexp -nocase {error} $line]} {
    lappend unparsed $line
  } elseif {$line ne ""} {
    puts "  sta: $line"
  }
}
close $channel
set failures 0
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}
if {!$done} {
  fail "the model's report has no end"
}
if {[llength $unparsed]} {
  fail "[llength $unparsed] lines of the model's report not understood, first: [lindex $unparsed 0]"
}

# Compare ports
set missing {}
dict for {name direction} $block_ports {
  if {![dict exists $model_ports $name]} {
    lappend missing $name
  } elseif {[lindex [dict get $model_ports $name] 0] ne $direction} {
    fail "$name is $direction in the block and [lindex [dict get $model_ports $name] 0] in the model"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] ports missing from the model, first: [lrange $missing 0 4]"
}
# A bus is listed by the model as a whole and bit by bit.
set extra {}
set model_bits 0
foreach name [dict keys $model_ports] {
  if {[dict exists $buses $name bits]} {
    continue
  }
  incr model_bits
  if {![dict exists $block_ports $name]} {
    lappend extra $name
  }
}
if {[llength $extra]} {
  fail "[llength $extra] model ports not in the block, first: [lrange $extra 0 4]"
}
puts "  ports: [dict size $block_ports] in the block, $model_bits in the model"

# Compare arcs
set compared 0
set worst 0.0
set worst_arc ""
set off {}
set missing {}
dict for {name clocks} $block_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      if {![dict exists $model_arcs $name $clock $kind]} {
        lappend missing "$name $clock $kind"
        continue
      }
      set error [expr {[dict get $model_arcs $name $clock $kind] - $value}]
      incr compared
      if {abs($error) > abs($worst) || $worst_arc eq ""} {
        set worst $error
        set worst_arc "$name $clock $kind"
      }
      if {abs($error) > $tolerance} {
        lappend off [format "%s %s %s: block %.2f ps, model %.2f ps" $name $clock $kind $value [dict get $model_arcs $name $clock $kind]]
      }
    }
  }
}
dict for {name clocks} $model_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      if {![dict exists $block_arcs $name $clock $kind]} {
        lappend missing "$name $clock $kind (model only)"
      }
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] arcs missing on one side, first: [lrange $missing 0 2]"
}
if {[info exists moved_port]} {
  foreach line $off {
    if {[string first "$moved_port " $line] == 0} {
      puts "  moved arc: $line"
    }
  }
}
if {[llength $off]} {
  fail "[llength $off] arcs more than $tolerance ps off"
  foreach line [lrange $off 0 9] {
    puts "        $line"
  }
}
if {$compared == 0} {
  fail "no arc compared"
}
puts [format "  %d arcs compared, worst %s: %+.3f ps (limit %.1f ps)" $compared $worst_arc $worst $tolerance]
puts "check_models $short: [expr {$failures ? "FAIL" : "pass"}]"
if {$failures} {
  exit 1
}
