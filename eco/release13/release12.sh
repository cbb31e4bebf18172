#!/usr/bin/env bash
# Release 1.3 runs on release 1.2's RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/eco/release13
older=build/eco/release12
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
runs="sizeblock stepend"
failures=0

# Make both copies with their cases
# Release 1.2's copy takes every patch of release 1.3 but its RTL.
echo "release12: release 1.3 sources in build/eco/src"
make --no-print-directory eco-sources eco-cases > /dev/null || { echo "FAIL: make eco-sources eco-cases"; exit 1; }
echo "release12: release 1.2 RTL with the release 1.3 bench in $older"
patches="$(echo eco/saturation/*.patch) $(ls eco/release13/*.patch | grep -v rtl.patch | tr "\n" " ")"
make --no-print-directory eco-sources eco-cases ECO_SRC=$older ECO_PATCHES="$patches" > /dev/null \
  || { echo "FAIL: could not make the release 1.2 copy"; exit 1; }
if grep -q size_write $older/rtl/gru_register_file.sv || ! grep -q size_write build/eco/src/rtl/gru_register_file.sv; then
  echo "FAIL: the two copies do not hold the RTL of releases 1.2 and 1.3"
  exit 1
fi
mkdir -p $build

# Write the SRAM models with a write that replaces the word, and a clock gate model
for size in 256x64 256x128; do
  sed -e '/specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$models/fakeram_$size.v" > $build/fakeram_$size.v
  if ! grep -q 'mem\[addr_in\] <= wd_in;' $build/fakeram_$size.v; then
    echo "FAIL: could not correct the SRAM model fakeram_$size"
    exit 1
  fi
done
cat > $build/icg_model.sv <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# Build the bench on one copy
build_bench() {
  local name=$1 source=$2
  local files
  files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
    eco/design.json | sed "s#build/eco/src/#$source/#g")
  echo "release12: building the bench on $source"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
      --x-assign unique --top-module dewberry_gru_tb -Mdir $build/obj_$name -o bench -I$source/tb \
      $build/icg_model.sv $build/fakeram_256x64.v $build/fakeram_256x128.v $files > $build/build_$name.log 2>&1; then
    echo "FAIL: the bench does not build on $source, see $build/build_$name.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run the bench, which must end as expected
run_bench() {
  local name=$1 source=$2 expect=$3 run=$4
  local log=$build/run_${name}_$run.log
  local start=$SECONDS
  $build/obj_$name/bench +test=$run +cases=$source/tests/cases +period_ns=0.8889 > $log 2>&1
  local verdict
  verdict=$(grep -m1 '^BENCH ' $log)
  if [ "$expect" = pass ] && [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ]; then
    echo "  $run on release $name passes ($((SECONDS - start)) s)"
  elif [ "$expect" = fail ] && grep -q '^BENCH FAIL' $log && ! grep -q '^BENCH PASS' $log; then
    echo "  $run on release $name fails as it must: $verdict"
  else
    echo "FAIL: $run on release $name should $expect, ended with: ${verdict:-no verdict}, see $log"
    failures=$((failures + 1))
  fi
}

if build_bench 1.2 $older; then
  for run in $runs; do
    run_bench 1.2 $older fail $run
  done
fi
if build_bench 1.3 build/eco/src; then
  for run in $runs; do
    run_bench 1.3 build/eco/src pass $run
  done
fi

if [ $failures -eq 0 ]; then
  echo "PASS: the release 1.3 runs fail on release 1.2 and pass on release 1.3"
else
  echo "FAIL: $failures of the release 1.3 checks went wrong"
  exit 1
fi
