# Hand-off views

# VIEWS_STEP picks the views of this session: model (the Liberty model and SPEF of
# VIEWS_CORNER), abstract (LEF, netlist and pin order) or sdc (the constraints of
# VIEWS_MODE). Each timing corner is written in a session of its own, because with
# several corners loaded the fast model takes the slow corner's clock-to-output.
source $::env(FLOW_DIR)/scripts/views_load.tcl
source $::env(FLOW_DIR)/scripts/port_arcs.tcl
source $::env(FLOW_DIR)/scripts/views_liberty.tcl
source $::env(FLOW_DIR)/scripts/views_abstract.tcl

set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set generator "flow/scripts/write_views.tcl (make views)"
file mkdir $views_dir

switch -- $step {
  model {
    set corner $::env(VIEWS_CORNER)
    set short [corner_short_name $corner]
    load_block $corner $::env(VIEWS_DB)

    # Read the constraints without port drivers, delays and loads
    # The model takes its port slews and loads from its own tables. A driving cell on the
    # clock ports would be counted into every arc, so the views replace it by
    # set_input_transition. The port delays are left out because OpenSTA can't replace a
    # delay that has a reference pin, and the arcs set their own.
    load_constraints func {set_driving_cell set_input_delay set_output_delay set_load}
    write_model $views_dir/${design}_$short.lib $views_dir/${design}_$short.spef $corner $generator
  }
  abstract {
    load_block slow $::env(VIEWS_DB)
    write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views_dir/$design.v
    puts "views: wrote $views_dir/$design.v"
    write_pin_order $views_dir/${design}_pins.txt $generator
    write_block_lef $views_dir/$design.lef $generator
    check_abstract_lef $views_dir/$design.lef
  }
  sdc {
    set mode $::env(VIEWS_MODE)
    load_block slow $::env(VIEWS_DB)
    load_parasitics $views_dir/${design}_ss.spef
    load_constraints $mode
    write_mode_sdc $views_dir/${design}_$mode.sdc $mode $generator
  }
  default {
    utl::error FLW 903 "unknown VIEWS_STEP $step, expected model, abstract or sdc"
  }
}
