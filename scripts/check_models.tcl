# Model check

# Run in the flow's environment for one corner (make check-model). The block role times
# VIEWS_DB flat with its parasitics and the constraints of mode func, and then starts
# sta in the model role, which times the corner's Liberty model alone under the same
# port drivers and loads and with the top's derates. The model role reports every arc
# that the model gives; the block role finds from the netlist which arcs the block needs,
# measures them and compares the two.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/scripts/port_arcs.tcl
set role [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : "block"}]

# The top derates delay arcs by 5% and timing checks not at all.
set top_derate 0.05

set input_kinds {setup_rise setup_fall hold_rise hold_fall}
set output_kinds {late_rise late_fall early_rise early_fall}

# Arcs of one port against the clock that the ports are referred to: {kind value}
proc input_port_arcs {port period} {
  set values {}
  foreach {kind property} {setup_rise slack_max_rise setup_fall slack_max_fall
                           hold_rise slack_min_rise hold_fall slack_min_fall} {
    set slack [port_slack $port $property]
    if {$slack eq ""} {
      continue
    }
    if {[string match setup* $kind]} {
      dict set values $kind [expr {$period - $slack}]
    } else {
      dict set values $kind [expr {-$slack}]
    }
  }
  return $values
}

proc output_port_arcs {port period} {
  set values {}
  foreach edge {rise fall} {
    set late [port_slack $port slack_max_$edge]
    set early [port_slack $port slack_min_$edge]
    if {$late ne ""} {
      dict set values late_$edge [expr {$period - $late}]
    }
    if {$early ne ""} {
      dict set values early_$edge $early
    }
  }
  return $values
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

  # Report the model's own ports, and every arc that a timed path through the model gives
  # An input's slack is read only where a path leaves it, since the timer gives an
  # input with no path a slack of zero under a driving cell.
  foreach port [get_lib_pins $::env(CHECK_CELL)/*] {
    puts [format "port %s %s %.4f" [get_full_name $port] [get_property $port direction] [get_property $port capacitance]]
  }
  foreach clock $::port_clocks {
    constrain_ports_to $clock
    set period [get_property [get_clocks $clock] period]
    foreach port [data_inputs] {
      if {[llength [find_timing_paths -from $port -path_delay min_max]] == 0} {
        continue
      }
      dict for {kind value} [input_port_arcs $port $period] {
        puts [format "arc %s %s %s %.4f" [get_full_name $port] $clock $kind $value]
      }
    }
    foreach port [all_outputs] {
      dict for {kind value} [output_port_arcs $port $period] {
        puts [format "arc %s %s %s %.4f" [get_full_name $port] $clock $kind $value]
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

# Inputs that the block leaves unread and outputs that it ties, each with its reason
# A port named here must reach no register, and any other port must reach one.
set unread_inputs {}
foreach bit {0 1} {
  foreach bus {s_axi_awaddr s_axi_araddr} {
    dict set unread_inputs "$bus\[$bit\]" "the registers are 32-bit words, and address bits 1 and 0 are ignored (Interface, Registers)"
  }
}
foreach bit {25 26 27 28 29 30 31} {
  dict set unread_inputs "s_axi_wdata\[$bit\]" "no register field lies in bits 31 to 25 (Interface, Registers)"
}
set constant_outputs {}
foreach bus {s_axi_bresp s_axi_rresp} {
  dict set constant_outputs "$bus\[0\]" "the slave answers OKAY or SLVERR only (Interface, Ports)"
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
# MOVE_ARC is PORT:PS and shifts the first delay or constraint table of that pin (of a
# clock pin, its min clock-tree-path rise).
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

set failures 0
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# The clock pins' clock-tree-path tables in the model: {clock {side_edge {values}}}
# and the clock slews of their table
proc numbers {text} {
  return [regexp -all -inline {\-?[0-9]+(?:\.[0-9]+)?} $text]
}
set channel [open $model]
set model_text [read $channel]
close $channel
set model_tree {}
set clock_slews {}
if {![regexp {lu_table_template \(clock_slew\) \{[^\}]*index_1 \("([^"]*)"\)} $model_text -> index]} {
  fail "the model has no clock_slew table template"
} else {
  set clock_slews [numbers $index]
}
foreach clock $::port_clocks {
  set start [string first "pin (\"$clock\") \{" $model_text]
  if {$start < 0} {
    fail "the model has no pin $clock"
    continue
  }
  # The pin's text ends where the next pin or bus starts
  set next [regexp -inline -indices -start [expr {$start + 1}] {\n\s*(?:pin|bus) \(} $model_text]
  set stop [expr {[llength $next] ? [lindex $next 0 0] : [string length $model_text]}]
  set pin_text [string range $model_text $start $stop]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path ;(.*?)\n      \}} $side]
    if {![regexp $pattern $pin_text -> arc_text]} {
      continue
    }
    foreach edge {rise fall} {
      set pattern [format {cell_%s \(clock_slew\) \{\s*values \("([^"]*)"\)} $edge]
      if {[regexp $pattern $arc_text -> values]} {
        dict set model_tree $clock ${side}_$edge [numbers $values]
      }
    }
  }
}

# Time the block flat
# Port delays are set by the arc procedures, since OpenSTA can't replace a delay that has
# a reference pin. The loads are set before the parasitics are read, as the timer reduces
# each net with the loads of the moment. The driving cell is set after the clock
# insertion has been measured at the model's clock slews.
load_block $corner $::env(VIEWS_DB)
load_constraints func {set_input_delay set_output_delay set_driving_cell}
load_parasitics $work/${design}_$short.spef
set periods {}
foreach clock $::port_clocks {
  lappend periods $clock [get_property [get_clocks $clock] period]
}

# Clock sinks: register and SRAM clock pins that the clock reaches. A clock gate is a
# node of the tree, not a sink.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock in [lmap c [get_property $pin clocks] {get_full_name $c}]} {
      lappend sinks [list [get_full_name $pin] $pin]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {$clock in [lmap c [get_property $pin clocks] {get_full_name $c}]} {
        lappend sinks [list [get_full_name $pin] $pin]
      }
    }
  }
  return [lmap entry [lsort -dictionary -unique -index 0 $sinks] {lindex $entry 1}]
}

# Mean insertion at the sinks, each edge counted from its own edge in the waveform
set tree_compared 0
set tree_worst 0.0
set tree_worst_arc ""
foreach clock $::port_clocks {
  set object [get_clocks $clock]
  set fall_edge [expr {[lindex [$object waveform] 1] / [$object period] * [get_property $object period]}]
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    fail "clock $clock reaches no sink"
    continue
  }
  set measured {}
  foreach slew $clock_slews {
    set_input_transition $slew [get_ports $clock]
    foreach side {min max} {
      foreach edge {rise fall} {
        set sum 0.0
        foreach pin $sinks {
          set sum [expr {$sum + [get_property $pin arrival_${side}_$edge]}]
        }
        set mean [expr {$sum / [llength $sinks] - ($edge eq "fall" ? $fall_edge : 0.0)}]
        dict lappend measured ${side}_$edge $mean
      }
    }
  }
  set line "  $clock: [llength $sinks] sinks, insertion at $clock_slews ps slew:"
  foreach key {min_rise min_fall max_rise max_fall} {
    append line " $key [join [lmap value [dict get $measured $key] {format %.1f $value}] /]"
    if {![dict exists $model_tree $clock $key]} {
      fail "the model has no ${key} clock-tree-path arc on $clock"
      continue
    }
    set table [dict get $model_tree $clock $key]
    if {[llength $table] != [llength $clock_slews]} {
      fail "the ${key} clock-tree-path table of $clock has [llength $table] values for [llength $clock_slews] slews"
      continue
    }
    foreach value $table block [dict get $measured $key] slew $clock_slews {
      set error [expr {$value - $block}]
      incr tree_compared
      if {abs($error) > abs($tree_worst) || $tree_worst_arc eq ""} {
        set tree_worst $error
        set tree_worst_arc "$clock $key at $slew ps"
      }
      if {abs($error) > $tolerance} {
        fail [format "%s %s clock-tree-path at %s ps slew: block %.2f ps, model %.2f ps" $clock $key $slew $block $value]
      }
    }
  }
  puts $line
}
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
prepare_port_arcs

# Clocks of the registers, SRAMs and clock gates at the far end of a path: the clocks
# that reach any input pin of the endpoint's instance
proc instance_clocks {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![dict exists $::instance_clocks $name]} {
    set clocks {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      foreach clock [get_property $input clocks] {
        lappend clocks [get_full_name $clock]
      }
    }
    dict set ::instance_clocks $name [lsort -unique $clocks]
  }
  return [dict get $::instance_clocks $name]
}
set instance_clocks {}

# Find the arcs that the block needs: {port {clock {kinds}}}
# They come from the netlist, not from the model writer. An input needs setup and hold
# arcs against the clock of every register, SRAM or clock gate that it reaches (the reset
# ports setup only, as their hold is false in the constraints), and an output needs its
# clock-to-output arcs against every clock that launches it.
set needed {}
set unread {}
set constant {}
set through {}
foreach port [data_inputs] {
  set name [port_name $port]
  set kinds $input_kinds
  if {$name in $::reset_ports} {
    set kinds {setup_rise setup_fall}
  }
  set clocks {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      lappend through "$name to [get_full_name $pin]"
      continue
    }
    lappend clocks {*}[instance_clocks $pin]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    lappend unread $name
  }
  foreach clock $clocks {
    dict set needed $name $clock $kinds
  }
}
foreach port [all_outputs] {
  set name [port_name $port]
  set clocks {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_full_name $pin] eq $name} {
      continue
    }
    if {[get_property $pin is_port]} {
      lappend through "[get_full_name $pin] to $name"
      continue
    }
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    lappend constant $name
  }
  foreach clock $clocks {
    dict set needed $name $clock $output_kinds
  }
}
if {[llength $through]} {
  fail "[llength $through] paths from an input to an output, which the model can't carry, first: [lrange $through 0 2]"
}
foreach name $unread {
  if {![dict exists $unread_inputs $name]} {
    fail "input $name reaches no register and is not named as unread"
  } else {
    puts "  unread: $name, [dict get $unread_inputs $name]"
  }
}
foreach name [dict keys $unread_inputs] {
  if {$name ni $unread} {
    fail "input $name is named as unread but [expr {[llength [get_ports -quiet $name]] ? "reaches a register" : "is no port"}]"
  }
}
foreach name $constant {
  if {![dict exists $constant_outputs $name]} {
    fail "output $name is launched by no register and is not named as tied"
  } else {
    puts "  tied: $name, [dict get $constant_outputs $name]"
  }
}
foreach name [dict keys $constant_outputs] {
  if {$name ni $constant} {
    fail "output $name is named as tied but [expr {[llength [get_ports -quiet $name]] ? "is launched by a register" : "is no port"}]"
  }
}
set needed_count 0
foreach clock $::port_clocks {
  set ports 0
  set arcs 0
  dict for {name clocks} $needed {
    if {[dict exists $clocks $clock]} {
      incr ports
      incr arcs [llength [dict get $clocks $clock]]
    }
  }
  puts "  needed against $clock: $arcs arcs of $ports ports"
  incr needed_count $arcs
}

# Measure the needed arcs on the block
set block_arcs {}
foreach clock $::port_clocks {
  constrain_ports_to $clock
  set period [get_property [get_clocks $clock] period]
  dict for {name clocks} $needed {
    if {![dict exists $clocks $clock]} {
      continue
    }
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set values [input_port_arcs $port $period]
    } else {
      set values [output_port_arcs $port $period]
    }
    foreach kind [dict get $clocks $clock] {
      if {![dict exists $values $kind]} {
        fail "the block has no timed $kind path at $name against $clock"
        continue
      }
      dict set block_arcs $name $clock $kind [dict get $values $kind]
    }
  }
}
set channel [open $work/block_arcs.txt w]
dict for {name clocks} $block_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      puts $channel [format "arc %s %s %s %.4f" $name $clock $kind $value]
    }
  }
}
close $channel
set block_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set block_ports [port_name $port] [get_property $port direction]
}
puts "  block: [dict size $block_ports] ports, $needed_count arcs needed"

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
# A needed arc that the model lacks fails, and so does an arc that the model gives where
# the block needs none.
set compared 0
set worst 0.0
set worst_arc ""
set off {}
set lacking {}
dict for {name clocks} $block_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      if {![dict exists $model_arcs $name $clock $kind]} {
        dict lappend lacking $name "$clock $kind"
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
set surplus {}
dict for {name clocks} $model_arcs {
  dict for {clock values} $clocks {
    dict for {kind value} $values {
      if {![dict exists $needed $name $clock] || $kind ni [dict get $needed $name $clock]} {
        lappend surplus "$name $clock $kind"
      }
    }
  }
}
if {[dict size $lacking]} {
  set count 0
  dict for {name arcs} $lacking {
    incr count [llength $arcs]
  }
  fail "$count needed arcs of [dict size $lacking] ports missing from the model, first ports: [lrange [dict keys $lacking] 0 9]"
}
if {[llength $surplus]} {
  fail "[llength $surplus] arcs in the model where the block needs none, first: [lrange $surplus 0 2]"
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
  fail "no port arc compared"
}
if {$tree_compared == 0} {
  fail "no clock-tree-path arc compared"
}
puts [format "  %d port arcs compared, worst %s: %+.3f ps (limit %.1f ps)" $compared $worst_arc $worst $tolerance]
puts [format "  %d clock-tree-path values compared, worst %s: %+.3f ps (limit %.1f ps)" $tree_compared $tree_worst_arc $tree_worst $tolerance]
puts "check_models $short: [expr {$failures ? "FAIL" : "pass"}]"
if {$failures} {
  exit 1
}
