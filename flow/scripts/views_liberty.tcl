# Liberty model from the port arcs

# Table axes (ps, fF)
set ::clock_slews {10 20 40 80}
set ::data_slews {5 10 20 40 80 160}
set ::output_loads {0.5 1 2 4 8 16 32}

# The top derates delay arcs by 5% and timing checks not at all. The clock-to-output
# arcs are therefore written without derates, and the setup and hold arcs with the
# block's own, so that the top's derates give the block's signed-off figures.

proc format_list {values} {
  return [join [lmap value $values {format %.3f $value}] ", "]
}

proc table_rows {rows} {
  return [join [lmap row $rows {format "\"%s\"" [format_list $row]}] ", \\\n          "]
}

# Time of a clock's falling edge in its waveform, in the user's time unit
proc clock_fall_time {clock} {
  set object [get_clocks $clock]
  set waveform [$object waveform]
  return [expr {[lindex $waveform 1] / [$object period] * [get_property $object period]}]
}

# Mean clock latency at the sinks of one clock
# Sinks are the register and SRAM clock pins, which all_registers gives. Clock gates are
# inner nodes of the tree. Pins are summed in name order, since all_registers returns
# them in an order that can change from run to run.
proc clock_insertion {clock} {
  set named {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend named [list [get_full_name $pin] $pin]
    }
  }
  set pins [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  if {[llength $pins] == 0} {
    utl::error FLW 904 "clock $clock reaches no sink"
  }
  # A falling arrival counts from the clock's falling edge, so the edge's time in the
  # waveform is taken off to leave the tree's fall latency.
  set fall_edge [clock_fall_time $clock]
  set result {}
  foreach {property edge} [list arrival_min_rise 0.0 arrival_max_rise 0.0 \
                             arrival_min_fall $fall_edge arrival_max_fall $fall_edge] {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin $property]}]
    }
    dict set result $property [expr {$sum / [llength $pins] - $edge}]
  }
  dict set result sinks [llength $pins]
  return $result
}

# Sweep the port conditions and collect the arcs
# The output loads are the outer loop, because each new load needs the parasitics read
# again.
proc measure_model {spef_file} {
  set arcs {}
  prepare_port_arcs
  load_parasitics $spef_file

  # Measure inputs and insertion with the block's derates
  foreach clock $::port_clocks {
    constrain_ports_to $clock
    set period [get_property [get_clocks $clock] period]
    dict set arcs period $clock $period
    foreach clock_slew $::clock_slews {
      set_input_transition $clock_slew [clock_ports]
      foreach data_slew $::data_slews {
        set_input_transition $data_slew [data_inputs]
        dict set arcs input $clock $clock_slew $data_slew [input_arcs $period]
      }
      dict set arcs insertion $clock $clock_slew [clock_insertion $clock]
    }
    puts "views: $clock inputs and insertion measured"
  }
  foreach name [concat $::port_clocks [lmap port [data_inputs] {port_name $port}]] {
    dict set arcs capacitance $name [port_capacitance $name]
  }

  # Measure outputs without derates
  unset_timing_derate
  set_input_transition [lindex $::data_slews 0] [data_inputs]
  foreach load $::output_loads {
    set_load $load [all_outputs]
    load_parasitics $spef_file
    foreach clock $::port_clocks {
      constrain_ports_to $clock
      set period [dict get $arcs period $clock]
      foreach clock_slew $::clock_slews {
        set_input_transition $clock_slew [clock_ports]
        dict set arcs output $clock $clock_slew $load [output_arcs $period]
      }
    }
    puts "views: outputs at $load fF measured"
  }
  return $arcs
}

# Input capacitance of a port: its net without the outside load, {early late}
# The cells' pin capacitance has a range, which the timer takes low for early paths and
# high for late ones, and the model keeps it.
proc port_capacitance {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [get_nets [[$bterm getNet] getName]]
  return [lmap side {min max} {expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}}]
}

proc capacitance_text {capacitance pad} {
  lassign $capacitance low high
  set text [format "${pad}capacitance : %.4f ;\n" $high]
  foreach edge {rise fall} {
    append text [format "${pad}${edge}_capacitance : %.4f ;\n" $high]
    append text [format "${pad}${edge}_capacitance_range (%.4f, %.4f) ;\n" $low $high]
  }
  return $text
}

# Table of one arc over two axes, or {} where a point lacks it
proc arc_table {arcs group clock name key axis} {
  set rows {}
  foreach clock_slew $::clock_slews {
    set row {}
    foreach point $axis {
      set values [dict get $arcs $group $clock $clock_slew $point]
      if {![dict exists $values $name $key]} {
        return {}
      }
      lappend row [dict get $values $name $key]
    }
    lappend rows $row
  }
  return $rows
}

proc tables_differ {first second} {
  foreach row_a $first row_b $second {
    foreach a $row_a b $row_b {
      if {abs($a - $b) > 0.01} {
        return 1
      }
    }
  }
  return 0
}

# Liberty text of one pin
proc pin_text {arcs name direction indent} {
  set pad [string repeat " " $indent]
  set text "${pad}pin (\"$name\") \{\n"
  append text "$pad  direction : $direction ;\n"
  if {$direction eq "input"} {
    append text [capacitance_text [dict get $arcs capacitance $name] "$pad  "]
  } else {
    append text "$pad  capacitance : 0.0 ;\n"
  }
  foreach clock $::port_clocks {
    if {$direction eq "input"} {
      foreach {check timing_type} {setup setup_rising hold hold_rising} {
        set rise [arc_table $arcs input $clock $name ${check}_rise $::data_slews]
        set fall [arc_table $arcs input $clock $name ${check}_fall $::data_slews]
        if {$rise eq {} && $fall eq {}} {
          continue
        }
        append text "$pad  timing () \{\n"
        append text "$pad    related_pin : \"$clock\" ;\n"
        append text "$pad    timing_type : $timing_type ;\n"
        foreach {group table} [list rise_constraint $rise fall_constraint $fall] {
          if {$table ne {}} {
            append text "$pad    $group (clock_data_slew) \{\n"
            append text "$pad      values ([table_rows $table]) ;\n"
            append text "$pad    \}\n"
          }
        }
        append text "$pad  \}\n"
      }
    } else {
      set late_rise [arc_table $arcs output $clock $name late_rise $::output_loads]
      set early_rise [arc_table $arcs output $clock $name early_rise $::output_loads]
      set late_fall [arc_table $arcs output $clock $name late_fall $::output_loads]
      set early_fall [arc_table $arcs output $clock $name early_fall $::output_loads]
      if {$late_rise eq {} && $late_fall eq {}} {
        continue
      }
      # Write a second arc for the early paths only where they differ from the late ones
      set dual [expr {[tables_differ $late_rise $early_rise] || [tables_differ $late_fall $early_fall]}]
      foreach side [expr {$dual ? {late early} : {late}}] {
        append text "$pad  timing () \{\n"
        append text "$pad    related_pin : \"$clock\" ;\n"
        append text "$pad    timing_type : rising_edge ;\n"
        if {$dual} {
          append text "$pad    mode (path_side, \"$side\") ;\n"
        }
        foreach edge {rise fall} {
          set delay [arc_table $arcs output $clock $name ${side}_$edge $::output_loads]
          set slew [arc_table $arcs output $clock $name ${side}_slew_$edge $::output_loads]
          if {$delay eq {}} {
            continue
          }
          append text "$pad    cell_$edge (clock_slew_load) \{\n"
          append text "$pad      values ([table_rows $delay]) ;\n"
          append text "$pad    \}\n"
          append text "$pad    ${edge}_transition (clock_slew_load) \{\n"
          append text "$pad      values ([table_rows $slew]) ;\n"
          append text "$pad    \}\n"
        }
        append text "$pad  \}\n"
      }
    }
  }
  append text "$pad\}\n"
  return $text
}

# Liberty text of a clock pin with its insertion delay
proc clock_pin_text {arcs clock} {
  set text "    pin (\"$clock\") \{\n"
  append text "      direction : input ;\n"
  append text "      clock : true ;\n"
  append text [capacitance_text [dict get $arcs capacitance $clock] "      "]
  foreach {timing_type side} {min_clock_tree_path min max_clock_tree_path max} {
    append text "      timing () \{\n"
    append text "        timing_type : $timing_type ;\n"
    append text "        timing_sense : positive_unate ;\n"
    foreach edge {rise fall} {
      set values [lmap clock_slew $::clock_slews {dict get $arcs insertion $clock $clock_slew arrival_${side}_$edge}]
      append text "        cell_$edge (clock_slew) \{\n"
      append text "          values (\"[format_list $values]\") ;\n"
      append text "        \}\n"
    }
    append text "      \}\n"
  }
  append text "    \}\n"
  return $text
}

proc write_model {file spef_file corner generator} {
  set arcs [measure_model $spef_file]
  set design $::env(DESIGN_NAME)
  set short [corner_short_name $corner]
  set key [dict get $::corner_libraries $corner]
  set voltage $::env(${key}_VOLTAGE)
  regsub {C$} $::env(${key}_TEMPERATURE) {} temperature

  # Sort the ports into buses and single pins
  set bus_bits {}
  set bus_directions {}
  set singles {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [port_name $port]
    if {$name in $::port_clocks} {
      continue
    }
    lassign [port_base $name] base bit
    set direction [get_property $port direction]
    if {$bit eq ""} {
      dict set singles $name $direction
    } else {
      dict set bus_directions $base $direction
      dict lappend bus_bits $base $bit
    }
  }
  set area 0.0
  set polygon [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [$polygon size]
  for {set index 0} {$index < $count} {incr index} {
    set a [$polygon get $index]
    set b [$polygon get [expr {($index + 1) % $count}]]
    set area [expr {$area + ([$a getX] * double([$b getY]) - [$b getX] * double([$a getY])) / 2.0}]
  }
  set area [expr {abs($area) / $dbu / $dbu}]

  set pins_text ""
  append pins_text [clock_pin_text $arcs clk]
  append pins_text [clock_pin_text $arcs axi_clk]
  foreach base [lsort -dictionary [dict keys $bus_bits]] {
    set bits [lsort -integer [dict get $bus_bits $base]]
    set direction [dict get $bus_directions $base]
    append pins_text "    bus (\"$base\") \{\n"
    append pins_text "      bus_type : $base ;\n"
    append pins_text "      direction : $direction ;\n"
    foreach bit $bits {
      append pins_text [pin_text $arcs "$base\[$bit\]" $direction 6]
    }
    append pins_text "    \}\n"
  }
  foreach name [lsort -dictionary [dict keys $singles]] {
    append pins_text [pin_text $arcs $name [dict get $singles $name] 4]
  }
  set dual [string match "*mode (path_side*" $pins_text]

  set channel [open $file w]
  puts $channel "/* $design timing model, mode func, corner $short ([string toupper $key] libraries, $voltage V, $temperature C)"
  puts $channel "   Generated by $generator from [views_source]"
  puts $channel "   and the constraints of mode func, one corner per session. Setup and hold arcs carry the"
  puts $channel "   block's derates. Clock-to-output arcs carry none, because the top derates delay arcs"
  puts $channel "   itself. Arcs that pass an SRAM rest on its typical view and are estimates. */"
  puts $channel "library (${design}_$short) \{"
  puts $channel "  delay_model : table_lookup ;"
  puts $channel "  time_unit : \"1ps\" ;"
  puts $channel "  voltage_unit : \"1V\" ;"
  puts $channel "  current_unit : \"1mA\" ;"
  puts $channel "  pulling_resistance_unit : \"1kohm\" ;"
  puts $channel "  leakage_power_unit : \"1nW\" ;"
  puts $channel "  capacitive_load_unit (1, ff) ;"
  puts $channel "  nom_process : 1.0 ;"
  puts $channel "  nom_voltage : $voltage ;"
  puts $channel "  nom_temperature : $temperature ;"
  puts $channel "  voltage_map (VDD, $voltage) ;"
  puts $channel "  voltage_map (VSS, 0.0) ;"
  foreach {name value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
                        output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                        slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
    puts $channel "  $name : $value ;"
  }
  puts $channel "  slew_derate_from_library : 1.0 ;"
  puts $channel "  lu_table_template (clock_data_slew) \{"
  puts $channel "    variable_1 : related_pin_transition ;"
  puts $channel "    variable_2 : constrained_pin_transition ;"
  puts $channel "    index_1 (\"[format_list $::clock_slews]\") ;"
  puts $channel "    index_2 (\"[format_list $::data_slews]\") ;"
  puts $channel "  \}"
  puts $channel "  lu_table_template (clock_slew_load) \{"
  puts $channel "    variable_1 : input_net_transition ;"
  puts $channel "    variable_2 : total_output_net_capacitance ;"
  puts $channel "    index_1 (\"[format_list $::clock_slews]\") ;"
  puts $channel "    index_2 (\"[format_list $::output_loads]\") ;"
  puts $channel "  \}"
  puts $channel "  lu_table_template (clock_slew) \{"
  puts $channel "    variable_1 : input_net_transition ;"
  puts $channel "    index_1 (\"[format_list $::clock_slews]\") ;"
  puts $channel "  \}"
  foreach base [lsort -dictionary [dict keys $bus_bits]] {
    set bits [lsort -integer [dict get $bus_bits $base]]
    puts $channel "  type ($base) \{"
    puts $channel "    base_type : array ;"
    puts $channel "    data_type : bit ;"
    puts $channel "    bit_width : [llength $bits] ;"
    puts $channel "    bit_from : [lindex $bits end] ;"
    puts $channel "    bit_to : [lindex $bits 0] ;"
    puts $channel "    downto : true ;"
    puts $channel "  \}"
  }
  puts $channel "  cell ($design) \{"
  puts $channel [format "    area : %.3f ;" $area]
  puts $channel "    is_macro_cell : true ;"
  puts $channel "    dont_touch : true ;"
  puts $channel "    dont_use : true ;"
  puts $channel "    interface_timing : true ;"
  if {$dual} {
    # Outputs with distinct early and late paths carry one arc of each, and a timer with no
    # mode set takes the later arc for setup and the earlier for hold.
    puts $channel "    mode_definition (path_side) \{"
    puts $channel "      mode_value (late) \{ \}"
    puts $channel "      mode_value (early) \{ \}"
    puts $channel "    \}"
  }
  puts $channel "    pg_pin (VDD) \{"
  puts $channel "      voltage_name : VDD ;"
  puts $channel "      pg_type : primary_power ;"
  puts $channel "    \}"
  puts $channel "    pg_pin (VSS) \{"
  puts $channel "      voltage_name : VSS ;"
  puts $channel "      pg_type : primary_ground ;"
  puts $channel "    \}"
  puts -nonewline $channel $pins_text
  puts $channel "  \}"
  puts $channel "\}"
  close $channel

  foreach clock $::port_clocks {
    set middle [lindex $::clock_slews 1]
    set insertion [dict get $arcs insertion $clock $middle]
    puts [format "views: %s insertion at %d ps slew, mean of %d sinks: early %.1f ps, late %.1f ps" $clock $middle \
      [dict get $insertion sinks] [dict get $insertion arrival_min_rise] [dict get $insertion arrival_max_rise]]
  }
  puts "views: wrote $file"
}
