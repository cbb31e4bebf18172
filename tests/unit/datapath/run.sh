#!/bin/bash
# Datapath unit test
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/datapath
mkdir -p "$out"

# Write a behavioural clock gate for simulation only
cat > "$out/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

sources="rtl/gru_pkg.sv rtl/gru_pwl_table.sv rtl/gru_clock_gate.sv $out/icg_model.sv
  rtl/gru_booth_multiplier.sv rtl/gru_pipelined_multiplier.sv rtl/gru_mac_cell.sv rtl/gru_mac_array.sv
  rtl/gru_requantizer.sv rtl/gru_pwl.sv rtl/gru_gate_lane.sv rtl/gru_gate_unit.sv
  tests/unit/datapath/datapath_bench.sv"

columns_list="${COLUMNS_LIST:-4 6}"
status=0

# Generate the vectors and build one model per column count
echo "building C = $columns_list"
for columns in $columns_list; do
  (
    python3 tests/unit/datapath/generate.py --columns "$columns" --tables rtl/gru_pwl_table.sv \
      --out "$out/c$columns/data" > "$out/c$columns.generate.log" &&
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module datapath_bench -GCOLUMNS="$columns" --Mdir "$out/c$columns/obj" -o bench \
      $sources > "$out/c$columns.build.log" 2>&1
  ) &
done
wait

# Run each model
for columns in $columns_list; do
  cat "$out/c$columns.generate.log"
  if grep -q "^FAIL" "$out/c$columns.generate.log"; then
    status=1
  fi
  if [ ! -x "$out/c$columns/obj/bench" ]; then
    echo "FAIL datapath C=$columns: build failed, see $out/c$columns.build.log"
    status=1
    continue
  fi
  "$out/c$columns/obj/bench" +data="$out/c$columns/data" | tee "$out/c$columns.run.log" | grep -v "^- "
  if ! grep -q "^PASS datapath" "$out/c$columns.run.log"; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS datapath unit test"
else
  echo "FAIL datapath unit test"
fi
exit "$status"
