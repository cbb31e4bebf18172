include = "signoff/dewberry_gru.limits.toml"
design = "eco/design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "release13_eco"

[files]
synth = "build/flow/results/asap7/dewberry_gru/release13/1_2_yosys.v"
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

# Hand-off views, written by make views from the final database and copied to views/
[[rebuilt]]
committed = "views/dewberry_gru.lef"
built = "build/views/dewberry_gru.lef"

[[rebuilt]]
committed = "views/dewberry_gru_*.lib"
built = "build/views/dewberry_gru_*.lib"

[[rebuilt]]
committed = "views/dewberry_gru_*.sdc"
built = "build/views/dewberry_gru_*.sdc"

[[rebuilt]]
committed = "views/dewberry_gru_pins.txt"
built = "build/views/dewberry_gru_pins.txt"
