# Block loading for the views and their checks

source $::env(SCRIPTS_DIR)/util.tcl

# Corners: the platform's library set and the short name used in file names
set ::corner_libraries {slow WC typical TC fast BC}
set ::corner_short {slow ss typical tt fast ff}

proc corner_short_name {corner} {
  if {![dict exists $::corner_short $corner]} {
    utl::error FLW 901 "unknown corner $corner, expected one of [dict keys $::corner_short]"
  }
  return [dict get $::corner_short $corner]
}

proc corner_library_files {corner} {
  set key [dict get $::corner_libraries $corner]
  return [concat $::env(${key}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}

# Read one corner and the database
proc load_block {corner database} {
  corner_short_name $corner
  define_corners $corner
  foreach library [corner_library_files $corner] {
    read_liberty -corner $corner $library
  }
  read_db $database
  puts "views: [file tail $database] at $corner"
}

# Read the parasitics
# VIEWS_PARASITICS is extract (the routed database), placement, global_routing or a
# SPEF file. Extracted parasitics are written to spef_file and read back. The timer
# reduces each net with the port loads of the moment, so after a change of set_load
# the parasitics must be read again: a second call reads spef_file or estimates anew.
proc load_parasitics {spef_file} {
  set source $::env(VIEWS_PARASITICS)
  switch -- $source {
    extract {
      if {![info exists ::parasitics_extracted]} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef_file
        set ::parasitics_extracted 1
      }
      read_spef $spef_file
    }
    placement {
      source $::env(PLATFORM_DIR)/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_routing {
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -global_routing
    }
    default {
      if {![file exists $source]} {
        utl::error FLW 902 "no parasitics file $source"
      }
      read_spef $source
    }
  }
  puts "views: parasitics from $source"
}

# Database and parasitics that the views come from, for their headers
proc views_source {{parasitics 1}} {
  set text [file tail $::env(VIEWS_DB)]
  if {!$parasitics} {
    return $text
  }
  switch -- $::env(VIEWS_PARASITICS) {
    extract {
      return "$text with extracted parasitics"
    }
    placement {
      return "$text with placement estimates of the parasitics"
    }
    global_routing {
      return "$text with global-route estimates of the parasitics"
    }
    default {
      return "$text with the parasitics of [file tail $::env(VIEWS_PARASITICS)]"
    }
  }
}

# Read the constraints of a mode with the tree built
# The commands named in skipped are ignored while the file is read.
proc load_constraints {mode {skipped {}}} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  foreach command $skipped {
    rename ::$command ::skipped_$command
    proc ::$command {args} {}
  }
  read_sdc $::env(DEWBERRY_SDC)
  foreach command $skipped {
    rename ::$command {}
    rename ::skipped_$command ::$command
  }
  set_propagated_clock [all_clocks]
}
