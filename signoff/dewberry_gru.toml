include = "signoff/dewberry_gru.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/dewberry_gru/base/1_synth.v"
odb = "build/flow/results/asap7/dewberry_gru/base/6_final.odb"
gds = "build/flow/results/asap7/dewberry_gru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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
workload = "test=workload"
