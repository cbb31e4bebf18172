#!/usr/bin/env bash
# Build and run the I/O unit testbenches
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/io
rtl=$root/rtl
mkdir -p "$build"
cd "$build"

# Make an overwriting copy of the kit SRAM model, because the kit model ORs each write into the old word
kit_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_model" > fakeram_256x64.v
if ! grep -q 'mem\[addr_in\] <= wd_in;' fakeram_256x64.v; then
  echo "FAIL: could not correct the SRAM model"
  exit 1
fi

# Behavioural model of the kit's clock gate, which the RTL instantiates
# The latch is an always_latch with a blocking assignment, as in the datapath bench:
# Verilator then orders the gated clock with its source, and a gated register samples
# the values from before the edge.
cat > icg_model.sv <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
gate=("$rtl/gru_clock_gate.sv" icg_model.sv)

failures=0

build_bench() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --assert \
      --top-module "$name" -Mdir "obj_$name" -o "$name" "$@" > "build_$name.log" 2>&1; then
    echo "FAIL: $name does not build, see $build/build_$name.log"
    failures=$((failures + 1))
    return 1
  fi
}

run_bench() {
  local name=$1
  local expect=$2
  shift 2
  echo "run $name $*"
  local log="run_${name}_$(echo "$*" | tr -c "a-z0-9=\n" _).log"
  "obj_$name/$name" "$@" > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$expect" = pass ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' "$log"; then
    echo "  PASS"
  elif [ "$expect" = fail ] && ! grep -q '^BENCH PASS' "$log"; then
    echo "  PASS (the bench rejects the bad input)"
  else
    echo "  FAIL, see $build/$log"
    tail -n 5 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Frame loader with the frame store
if build_bench tb_frame_loader "${gate[@]}" "$rtl/gru_frame_loader.sv" "$rtl/gru_frame_store.sv" \
    "$rtl/gru_sram_256x64.sv" fakeram_256x64.v "$root/tests/unit/io/tb_frame_loader.sv"; then
  run_bench tb_frame_loader pass +seed=1
  run_bench tb_frame_loader pass +seed=2
  run_bench tb_frame_loader fail +seed=1 +corrupt=1
fi

# State-out
if build_bench tb_state_out "${gate[@]}" "$rtl/gru_state_out.sv" "$root/tests/unit/io/tb_state_out.sv"; then
  run_bench tb_state_out pass +seed=1
  run_bench tb_state_out pass +seed=2
  run_bench tb_state_out fail +seed=1 +corrupt=1
fi

# AXI slave with the register file
if build_bench tb_axi_registers "${gate[@]}" "$rtl/gru_pkg.sv" "$rtl/gru_axi_slave.sv" "$rtl/gru_register_file.sv" \
    "$root/tests/unit/io/tb_axi_registers.sv"; then
  run_bench tb_axi_registers pass +seed=1
  run_bench tb_axi_registers pass +seed=2
  run_bench tb_axi_registers fail +seed=1 +corrupt=1
fi

if [ "$failures" -eq 0 ]; then
  echo "PASS: I/O unit tests"
else
  echo "FAIL: $failures I/O unit checks failed"
  exit 1
fi
