include = "signoff/dewberry_gru.limits.toml"
design = "eco/design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "saturation_repair"

[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/flow/results/asap7/dewberry_gru/$variant/6_final.odb"
gds = "build/flow/results/asap7/dewberry_gru/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dewberry_gru.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dewberry_gru.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and reaches only its own two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held constant in every mode"

[power]
workload = "test=workload,cases=cases"

# Release 1.1's final database, frozen but for the new flip-flops and the gates that the
# new cones replace
[frozen]
start = "build/flow/results/asap7/dewberry_gru/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_gate_unit.commit_parity$_SDFF_PP0_",
  "u_gate_unit.step_commit$_SDFF_PP0_",
  "u_gate_unit.g_lane*.u_lane.pass_active*",
  "u_gate_unit.g_lane*.u_lane.pass_first*",
  "u_gate_unit.g_lane*.u_lane.pass_parity*",
  "u_gate_unit.g_lane*.u_lane.step_parity*",
  "u_gate_unit.g_lane*.u_lane.stage_active*",
  "u_gate_unit.g_lane*.u_lane.stage_first*",
  "u_gate_unit.g_lane*.u_lane.stage_parity*",
  "u_gate_unit.g_lane*.u_lane.saturated*",
  "u_gate_unit.g_lane*.u_lane.u_requantizer.near*",
  "u_register_file.irq_enable*10*",
  "u_register_file.irq_status*10*",
  "u_register_file._2875_",
  "u_register_file._2876_",
  "u_register_file._2878_",
  "u_register_file._2879_",
  "u_register_file._2881_",
  "u_register_file._2882_",
  "u_register_file._2883_",
  "u_register_file._2884_",
  "u_register_file._2885_",
  "u_register_file._2886_",
  "u_register_file._2889_",
  "u_register_file._2890_",
  "u_register_file._2891_",
  "u_register_file._2892_",
  "u_register_file._2893_",
  "u_register_file._2894_",
  "u_register_file._2895_",
  "u_register_file._2896_",
  "u_register_file._2898_",
  "u_register_file._2899_",
  "u_register_file._2900_",
  "u_register_file._2901_",
  "u_register_file._2902_",
  "u_register_file._2903_",
  "u_register_file._2904_",
  "u_register_file._2905_",
  "u_register_file._2909_",
  "u_register_file._2910_",
  "u_register_file._2911_",
  "u_register_file._2912_",
  "u_register_file._4344_",
  "u_register_file._4345_",
  "u_register_file._4346_",
  "u_register_file._4347_",
  "u_register_file._4348_",
  "u_register_file._4349_",
  "u_register_file._4350_",
]
reason = "SATURATED adds 108 flip-flops, which join the clock tree at leaf drivers of their neighbours, and the copied cones of the read data and interrupt registers replace 37 gates of the register file, which drive nothing after the ECO (runs/eco_saturation.rst)"

# ECO goals, set before the ECO ran from the count in runs/eco_saturation.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 2300

# Power at TT on the workload, release 1.1's goal
[[goal]]
figure = "power_mw"
max = 86.4

# Test controls change only between shift and capture, so they take a short outside delay
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.100]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.100]

# Scan data ports, half of the core period outside
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Shift mode keeps the functional budgets of every other port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Register map
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, and address bits 1 and 0 are ignored (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register field lies in bits 31 to 25, and a field not listed ignores writes (Interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR (Interface, Ports)"

# Hand-off views of release 1.2, written from the ECO database and kept apart from release 1.1's
[[rebuilt]]
committed = "views/saturation/dewberry_gru.lef"
built = "build/eco/views/dewberry_gru.lef"

[[rebuilt]]
committed = "views/saturation/dewberry_gru_*.lib"
built = "build/eco/views/dewberry_gru_*.lib"

[[rebuilt]]
committed = "views/saturation/dewberry_gru_*.sdc"
built = "build/eco/views/dewberry_gru_*.sdc"

[[rebuilt]]
committed = "views/saturation/dewberry_gru_pins.txt"
built = "build/eco/views/dewberry_gru_pins.txt"
