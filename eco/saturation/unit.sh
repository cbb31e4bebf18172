#!/usr/bin/env bash
# Unit bench of SATURATED in the patched register file (tb_saturated_status.sv)
# Usage: bash eco/saturation/unit.sh, after make eco-sources. It builds the bench on the
# patched RTL in build/eco/src and runs it three times: as it is, where it must pass; with
# +corrupt=1, which expects the colliding write to win; and on a copy of the register file
# in which a write of 1 wins over a set. The last two must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
src=$root/build/eco/src/rtl
build=$root/build/eco/unit
if [ ! -f "$src/gru_register_file.sv" ] || ! grep -q saturated_set "$src/gru_register_file.sv"; then
  echo "FAIL: no patched register file in $src; run make eco-sources"
  exit 1
fi
mkdir -p "$build"
cd "$build"

# Behavioural model of the kit's clock gate, as in the unit benches of release 1.1
cat > icg_model.sv <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# The register file with the clear winning over a set
sed 's/irq_status <= (irq_status & ~clear_mask) | {saturated_set, queue_empty_set, framing_set, end_set};/irq_status <= (irq_status | {saturated_set, queue_empty_set, framing_set, end_set}) \& ~clear_mask;/' \
  "$src/gru_register_file.sv" > register_file_clear_wins.sv
if cmp -s "$src/gru_register_file.sv" register_file_clear_wins.sv; then
  echo "FAIL: could not make the register file in which a clear wins"
  exit 1
fi

failures=0
build_bench() {
  local dir=$1 file=$2
  echo "build $dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal --assert --top-module tb_saturated_status \
      -Mdir "$dir" -o tb "$src/gru_pkg.sv" "$src/gru_clock_gate.sv" icg_model.sv "$file" \
      "$root/eco/saturation/tb_saturated_status.sv" > "build_$dir.log" 2>&1; then
    echo "FAIL: the bench does not build, see $build/build_$dir.log"
    failures=$((failures + 1))
    return 1
  fi
}

run_bench() {
  local dir=$1 expect=$2
  shift 2
  echo "run $dir $expect $*"
  local log="run_${dir}_$(echo "$*" | tr -c "a-z0-9=\n" _).log"
  "$dir/tb" "$@" > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$expect" = pass ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|ERROR|%Error' "$log"; then
    echo "  PASS ($(grep -E '^[0-9]+ checks' "$log"))"
  elif [ "$expect" = fail ] && grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log"; then
    echo "  PASS (the bench rejects it: $(grep -m1 '^ERROR' "$log"))"
  else
    echo "  FAIL, see $build/$log"
    tail -n 5 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

if build_bench obj_patched "$src/gru_register_file.sv"; then
  run_bench obj_patched pass
  run_bench obj_patched fail +corrupt=1
fi
if build_bench obj_clear_wins register_file_clear_wins.sv; then
  run_bench obj_clear_wins fail
fi

if [ "$failures" -eq 0 ]; then
  echo "PASS: SATURATED unit bench"
else
  echo "FAIL: $failures SATURATED unit checks failed"
  exit 1
fi
