# Synthesis settings

# LVT carries the flops and the clock tree, and repair may move critical cells to SLVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Keep every module, so the MAC cells and gate lanes are mapped one by one.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders
# are left to Yosys and ABC.
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
