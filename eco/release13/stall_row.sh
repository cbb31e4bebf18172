#!/usr/bin/env bash
# Row stall bench, release 1.3 against release 1.2
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/stall_row
bench=$root/eco/release13/tb_stall_row.sv
levels="0 1 2 3 16 32 33 34 35 64 100 256 479"
started=$(date +%s)
mkdir -p "$build"

say() { echo "[$(( $(date +%s) - started )) s] $*"; }

stop() {
  say "FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || stop "verilator is not on the path"

# Prepare release 1.3's sources
say "sources: make eco-sources"
make --no-print-directory eco-sources > "$build/eco_sources.log" 2>&1 || stop "make eco-sources failed, see $build/eco_sources.log"
release13=$root/build/eco/src

# Prepare release 1.2's sources, rtl/ with the patches of eco/saturation only
release12=$build/release12/src
rm -rf "$release12"
mkdir -p "$release12"
cp -r rtl tb model tests "$release12/"
for patch in $(ls eco/saturation/*.patch | sort); do
  patch -p1 --forward --batch --no-backup-if-mismatch -d "$release12" < "$patch" > /dev/null \
    || stop "$patch does not apply to a copy of release 1.1"
done
grep -q STALL_FLOOR "$release13/rtl/gru_weight_buffer.sv" || stop "release 1.3's weight buffer has no stall floor"
grep -q STALL_FLOOR "$release12/rtl/gru_weight_buffer.sv" && stop "release 1.2's copy already has the stall floor"

# Write the simulation models
# The kit's SRAM model ORs a write into the old word, so each write is made to replace it.
models=$build/models
mkdir -p "$models"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
for size in 256x64 256x128; do
  sed -e '/specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/fakeram_$size.v" > "$models/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/fakeram_$size.v" || stop "could not correct the SRAM model fakeram_$size"
done
cat > "$models/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

# Build both benches side by side, one compile job each
rtl_files=$(python3 -c 'import json, sys; print(" ".join(f.replace("build/eco/src/", "") for f in json.load(open(sys.argv[1]))["files"]))' eco/design.json) \
  || stop "cannot read the source list of eco/design.json"
tb_files="tb/gru_tb_pkg.sv tb/gru_tb_frame_dma.sv tb/gru_tb_state_sink.sv tb/gru_tb_axi_master.sv"
flags="--binary --timing --timescale 1ns/1ps --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-INITIALDLY --top-module tb_stall_row"
make_flags="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

build_bench() {
  local name=$1 sources=$2
  local objects=$build/obj_$name
  # Reuse a build whose inputs are unchanged
  (cd "$sources" && md5sum $rtl_files $tb_files) > "$build/inputs_$name.md5"
  md5sum "$bench" "$models"/* >> "$build/inputs_$name.md5"
  echo "$flags $make_flags" >> "$build/inputs_$name.md5"
  if [ -x "$objects/tb" ] && cmp -s "$build/inputs_$name.md5" "$objects/inputs.md5"; then
    say "build $name: up to date"
    return 0
  fi
  rm -rf "$objects"
  if ! (cd "$sources" && verilator $flags -MAKEFLAGS "$make_flags" -Mdir "$objects" -o tb \
        "$models/icg_model.sv" "$models/fakeram_256x64.v" "$models/fakeram_256x128.v" $rtl_files $tb_files "$bench") \
        > "$build/build_$name.log" 2>&1; then
    say "build $name failed, see $build/build_$name.log"
    grep -m 5 '%Error' "$build/build_$name.log"
    return 1
  fi
  cp "$build/inputs_$name.md5" "$objects/inputs.md5"
  say "build $name: done"
}

say "build: release13 from $release13, release12 from $release12"
build_bench release13 "$release13" &
build13=$!
build_bench release12 "$release12" &
build12=$!
built=1
wait $build13 || built=0
wait $build12 || built=0
[ $built -eq 1 ] || stop "a bench did not build"

# Run one bench, allowing many assertion messages so that the port checks also report
run_bench() {
  local name=$1 log=$2
  shift 2
  "$build/obj_$name/tb" +verilator+error+limit+1000 "$@" > "$log" 2>&1
}

# Name the first lost word of a log as engine and cycle, or print nothing
first_loss() {
  local log=$1 sources=$2 line file number time engine
  line=$(grep -m 1 'Assertion failed in' "$log") || return 0
  # Times are in ps and the bench's cycles end on whole nanoseconds
  time=$(( $(echo "$line" | sed -E 's/^\[([0-9]+)\].*/\1/') / 1000 ))
  file=$(echo "$line" | sed -E 's/.*%Error: ([^:]+):([0-9]+):.*/\1/')
  number=$(echo "$line" | sed -E 's/.*%Error: ([^:]+):([0-9]+):.*/\2/')
  engine=$(echo "$line" | sed -E 's/.*\.engine\[([0-9]+)\]\..*/\1/')
  if sed -n "${number}p" "$sources/rtl/$(basename "$file")" | grep -q 'accept && !step_restart && full'; then
    echo "word lost in engine $engine in cycle $time ($(basename "$file") line $number)"
  else
    echo "assertion of $(basename "$file") line $number failed in engine $engine in cycle $time"
  fi
}

bench_line() {
  if grep -q -E '^BENCH (PASS|FAIL)' "$1"; then
    grep -m 1 -E '^BENCH (PASS|FAIL)' "$1"
  elif grep -q 'Verilog \$stop' "$1"; then
    echo "stopped after $(grep -c 'Assertion failed' "$1") assertion messages"
  else
    echo "no verdict, see $1"
  fi
}

failures=0

# Sweep release 1.3, which must pass
say "release 1.3: levels $levels, engines 0 to 7 and then engine 7 alone blocked"
for level in $levels; do
  log=$build/release13_level$level.log
  run_bench release13 "$log" +level=$level
  loss=$(first_loss "$log" "$release13")
  if grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    say "  level $level: PASS"
  else
    say "  level $level: FAIL, $(bench_line "$log")${loss:+, first $loss}"
    failures=$((failures + 1))
  fi
  grep 'least free' "$log" | sed 's/^\[[0-9]*\] level [0-9]*, /      /'
done
log=$build/release13_positions.log
run_bench release13 "$log" +level=33 +positions=01234567
if grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
  say "  level 33, blocked from every position in turn: PASS"
else
  say "  level 33, blocked from every position in turn: FAIL, $(bench_line "$log")"
  failures=$((failures + 1))
fi
grep 'least free' "$log" | sed 's/^\[[0-9]*\] level [0-9]*, /      /'

# Feed each check of the bench a bad input on release 1.3
say "release 1.3: bad inputs, each of which the bench must reject"
reject() {
  local expected=$1
  shift
  local log=$build/release13_bad_$(echo "$*" | tr -c 'a-z0-9=\n' _).log
  run_bench release13 "$log" "$@"
  if grep -q "^BENCH FAIL.*$expected" "$log"; then
    say "  $*: rejected, $(grep -m 1 '^BENCH FAIL' "$log")"
  else
    say "  $*: NOT rejected as expected ($(bench_line "$log"))"
    failures=$((failures + 1))
  fi
}
mkdir -p "$build/bad_cases"
cp tests/cases/small.* "$build/bad_cases/"
sed -i '4s/.*/00000005/' "$build/bad_cases/small.cfg.hex"
reject "after stall_out of engine 0 rose in cycle [0-9]*, the rule allows" +level=33 +extra=1
reject "source below the limit" +level=64 +extra=-1
reject "did not rise" +level=64 +stop_after=200
reject "unexpected state word" +level=64 +hold=0
reject "not done in [0-9]* cycles while waiting for the stream" +level=64 +unblock=0
reject "STALL_LEVEL reads" +level=2000
reject "names no engine" +level=64 +positions=8
reject "is missing" +level=64 +cases=$build/no_cases
reject "segments and 5 frames" +level=64 +cases=$build/bad_cases
reject "no +level given"

# Sweep release 1.2, which must lose words at low levels
say "release 1.2: levels $levels, engines 0 to 7 and then engine 7 alone blocked"
lost=""
port_failures=0
for level in $levels; do
  log=$build/release12_level$level.log
  run_bench release12 "$log" +level=$level
  loss=$(first_loss "$log" "$release12")
  if grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    say "  level $level: passes"
  elif [ -n "$loss" ]; then
    say "  level $level: fails, first $loss; $(bench_line "$log")"
    lost="$lost $level"
    grep -q -E '^BENCH FAIL (state word|engine [0-9]: .* reads)' "$log" && port_failures=$((port_failures + 1))
  else
    say "  level $level: fails without a lost word, $(bench_line "$log")"
    failures=$((failures + 1))
  fi
done
log=$build/release12_positions.log
run_bench release12 "$log" +level=32 +positions=01234567
loss=$(first_loss "$log" "$release12")
say "  level 32, blocked from every position in turn: $(bench_line "$log")${loss:+, first $loss}"
grep -E 'least free|frames equal' "$log" | sed 's/^\[[0-9]*\] level [0-9]*, /      /'

for level in 1 2; do
  case " $lost " in
    *" $level "*) ;;
    *) say "release 1.2 loses no word at level $level, so the bench misses the reported overflow"
       failures=$((failures + 1)) ;;
  esac
done
if [ "$port_failures" -eq 0 ]; then
  say "no state word or register of release 1.2 differs from the model, so the port check never failed"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  say "PASS: release 1.3 keeps every word at the mended rule, release 1.2 loses words at levels$lost"
else
  say "FAIL: $failures problems, logs in $build"
  exit 1
fi
