# dewberry_gru constraints, modes func and shift (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
  set axi_period 10000.0
} else {
  set clk_period 888.9
  set axi_period 1777.8
}

# axi_clk is divided from the core clock's source outside the block and rises with
# every other clk edge, so the two clocks stay related and are timed together.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Scan shift
# Shift holds the scan enable and the test mode high, which also keeps every SRAM disabled.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Weight chain, clk
set weight_inputs [get_ports {weight_in_data[*] weight_in_valid weight_in_first stall_in}]
set weight_outputs [get_ports {weight_out_data[*] weight_out_valid weight_out_first stall_out}]
set_input_delay {*}$core_clock -max 310 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max 310 $weight_outputs
set_output_delay {*}$core_clock -min 0 $weight_outputs

# Frame in and state out, clk
set frame_inputs [get_ports {frame_in_data[*] frame_in_valid state_out_ready}]
set frame_outputs [get_ports {frame_in_ready state_out_data[*] state_out_valid state_out_last}]
set_input_delay {*}$core_clock -max 310 $frame_inputs
set_input_delay {*}$core_clock -min 0 $frame_inputs
set_output_delay {*}$core_clock -max 310 $frame_outputs
set_output_delay {*}$core_clock -min 0 $frame_outputs

# AXI4-Lite and interrupt, axi_clk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid \
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready \
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_clock -max 890 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 890 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Test ports
# scan_en and test_mode change only between shift and capture, so they take a short
# outside delay of 100 ps and leave their trees most of the period. The scan data ports
# get half of the core period. Chains 0 to 13 shift on clk and 14 and 15 on axi_clk.
set half_period 444
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 100 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set axi_scan_in [get_ports {scan_in[14] scan_in[15]}]
set axi_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max $half_period $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $half_period $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$axi_clock -max $half_period $axi_scan_in
set_input_delay {*}$axi_clock -min 0 $axi_scan_in
set_output_delay {*}$axi_clock -max $half_period $axi_scan_out
set_output_delay {*}$axi_clock -min 0 $axi_scan_out

# Resets
# rst_n and axi_rst_n are asynchronous at the port and reach only the first stage of
# their two-stage synchronizers. The bound keeps each synchronizer next to its pin, and
# hold is not checked because the synchronizer resolves any arrival. Their input delay
# counts from the ideal clock edge, so that the bound covers the wire from the pin alone
# and not the tree's insertion delay as well.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $half_period -from [get_ports {rst_n axi_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
