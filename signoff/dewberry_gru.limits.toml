# dewberry_gru sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000

# Core clock, 1.125 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# AXI clock, half the core clock from the same source
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

# Scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Weight and stall chain to the abutted engines
[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "stall_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Frame streams to the frame DMA
[[timing.port]]
name = "frame_in_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "state_out_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# AXI4-Lite and interrupt, on the AXI clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.0

# Step time at hidden size 128 and input 128
[[goal]]
figure = "bench_step_cycles"
max = 25300

# Outline at RTL freeze: the L of 47,431 um2 at 54% starting utilization,
# counted here as its bounding box of 241.056 um by 214.650 um
[[goal]]
figure = "die_area_um2"
max = 51743
