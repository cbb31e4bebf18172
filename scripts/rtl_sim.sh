#!/bin/bash
# Four-state RTL simulation checks
# Usage: scripts/rtl_sim.sh chain|xprop [plusargs]
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:-}
shift || true
case "$test" in
  chain) bench=chain_latency_tb ;;
  xprop) bench=control_x_tb ;;
  *) echo "rtl_sim: name a check, chain or xprop"; exit 2 ;;
esac
# RTL_SIM_DESIGN names another design file, such as that of a patched RTL, and
# RTL_SIM_OUT its own folder.
design=${RTL_SIM_DESIGN:-design.json}
out=${RTL_SIM_OUT:-build/checks/rtl_sim}
mkdir -p "$out"
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

# Write the RTL out as plain Verilog
# Icarus cannot read the RTL's array parameters, so Yosys elaborates it with the slang
# front end, as synthesis does, and writes it out before any mapping.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
if [ ! -f "$out/dewberry_gru.v" ] || [ -n "$(find $files "$design" -newer "$out/dewberry_gru.v" | head -1)" ]; then
  echo "rtl_sim: elaborating the RTL with Yosys"
  cat > "$out/elaborate.ys" <<SCRIPT
read_liberty -lib $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top dewberry_gru $files
hierarchy -top dewberry_gru
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $out/dewberry_gru.v
SCRIPT
  if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null; then
    echo "rtl_sim: FAIL, Yosys could not elaborate the RTL, see $out/elaborate.log"
    rm -f "$out/dewberry_gru.v"
    exit 1
  fi
fi

# Write the simulation models
# The SRAM models are the kit's, with each write replacing the word rather than ORing
# into it and without the specify block, which Icarus rejects. The clock gate model is
# behavioural.
for size in 256x64 256x128; do
  sed -e '/specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$models/fakeram_$size.v" > "$out/fakeram_$size.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_$size.v"; then
    echo "rtl_sim: FAIL, could not correct the SRAM model fakeram_$size"
    exit 1
  fi
done
cat > "$out/icg_model.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# Build and run the bench
echo "rtl_sim: building $bench"
if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" scripts/$bench.sv "$out/dewberry_gru.v" \
    "$out/icg_model.v" "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" > "$out/$bench.build.log" 2>&1; then
  echo "rtl_sim: FAIL, $bench does not build, see $out/$bench.build.log"
  head -5 "$out/$bench.build.log"
  exit 1
fi
echo "rtl_sim: running $bench $*"
vvp -n "$out/$bench.vvp" "$@" 2>&1 | tee "$out/$bench.log" | grep -v '^warning: ce_in'
if ! grep -q '^CHECK PASS$' "$out/$bench.log" || grep -q '^CHECK FAIL' "$out/$bench.log"; then
  echo "rtl_sim: $test FAILED"
  exit 1
fi
echo "rtl_sim: $test passed"
