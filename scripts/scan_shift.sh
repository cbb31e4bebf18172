#!/bin/bash
# Scan shift simulation of the layout netlist
# Usage: scripts/scan_shift.sh --netlist FILE.v | --database FILE.odb [--length CHAIN=N] [--seed N]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/scan}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
netlist=
database=
length_override=
seed=1
start=$SECONDS

fail() {
  echo "check_scan: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 ;;
    --database) database=${2:-}; shift 2 ;;
    --length) length_override=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
mkdir -p "$out"

# Write the netlist from a layout database
# Physical-only cells (taps, fillers, decaps) are left out, as the flow's final stage does.
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "no database $database"
  netlist=$out/$(basename "$(dirname "$database")")_$(basename "$database" .odb).v
  echo "check_scan: writing $netlist from $database"
  rm -f "$netlist"
  cat > "$out/write_netlist.tcl" <<SCRIPT
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signal_pins 0
    foreach terminal [\$master getMTerms] {
      if {[\$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [\$master getType]
    if {\$signal_pins == 0 || \$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* \$type]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
SCRIPT
  if ! openroad -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    tail -5 "$out/write_netlist.log"
    fail "could not write a netlist from $database, see $out/write_netlist.log"
  fi
fi
[ -n "$netlist" ] || fail "no netlist named (--netlist or --database)"
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "check_scan: netlist $netlist"

# Collect the Liberty files of the netlist's cells
# Function is the same at every corner, so the SS files serve.
libraries=()
for tag in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  case "$tag" in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
    *) fail "unknown threshold voltage tag _$tag in $netlist" ;;
  esac
  for source in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*; do
    [ -f "$source" ] || fail "missing Liberty file $source"
    copy=$out/lib/$(basename "$source" .gz)
    if [ ! -f "$copy" ]; then
      mkdir -p "$out/lib"
      if [[ "$source" == *.gz ]]; then zcat "$source" > "$copy"; else cp "$source" "$copy"; fi
    fi
    libraries+=("$copy")
  done
done
macros=$(grep -o '^ *fakeram[0-9a-z_]* ' "$netlist" | sort -u | tr -d ' ')
macro_libraries=()
for macro in $macros; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty file for the macro $macro"
  macro_libraries+=("$platform/lib/NLDM/$macro.lib")
done
[ ${#libraries[@]} -gt 0 ] || fail "no standard cells found in $netlist"

# Trace the chains in the netlist
python3 scripts/scan_chains.py "$netlist" --liberty "${libraries[@]}" "${macro_libraries[@]}" \
  --output "$out/chains.txt" || fail "the chain structure is wrong"
chains=$out/chains.txt
if [ -n "$length_override" ]; then
  chain=${length_override%%=*}
  flops=${length_override#*=}
  awk -v chain="$chain" -v flops="$flops" '$1 == chain { $2 = flops } { print }' "$out/chains.txt" \
    > "$out/chains_override.txt" || fail "could not override the length of chain $chain"
  chains=$out/chains_override.txt
  echo "check_scan: expecting $flops flip-flops on chain $chain instead of the traced length"
fi

# Write the cell models
# Yosys derives the standard cells from Liberty and drops the unused inverted state of each
# flip-flop, which would double the registers to simulate. It gives no model for the clock
# gates, so they get a latch of their own, and the SRAMs are stubs with unknown read data
# because test_mode keeps them disabled.
if [ ! -f "$out/cells.v" ] || [ "$(cat "$out/cells.list" 2>/dev/null)" != "${libraries[*]}" ]; then
  echo "check_scan: deriving cell models from ${#libraries[@]} Liberty files"
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; opt -purge; write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "Yosys could not read the Liberty files, see $out/cells.log"
  echo "${libraries[*]}" > "$out/cells.list"
fi
: > "$out/models.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]* ' "$netlist" | sort -u | tr -d ' '); do
  cat >> "$out/models.v" <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
done
for macro in $macros; do
  words=$(echo "$macro" | sed -E 's/fakeram_([0-9]+)x([0-9]+)/\1/')
  bits=$(echo "$macro" | sed -E 's/fakeram_([0-9]+)x([0-9]+)/\2/')
  address_bits=$(python3 -c "print(($words - 1).bit_length())")
  cat >> "$out/models.v" <<MODEL
module $macro (input clk, input ce_in, input we_in, input [$((address_bits - 1)):0] addr_in,
               input [$((bits - 1)):0] wd_in, output [$((bits - 1)):0] rd_out);
  assign rd_out = {$bits{1'bx}};
endmodule
MODEL
done

# Rename instances that share a name with a net
# Verilog keeps instances and nets in one name space and Verilator rejects such a netlist,
# so the simulation reads a copy in which those instances carry a suffix. The function is
# the same.
simulated=$out/simulation.v
python3 - "$netlist" "$simulated" <<'SCRIPT' || fail "could not write $simulated"
import re, sys
lines = open(sys.argv[1]).read().split("\n")
declared = set()
for line in lines:
    match = re.match(r" (?:wire|input|output)(?: \[\d+:\d+\])? (\\\S+ |\S+);", line)
    if match:
        declared.add(match.group(1).strip())
renamed = 0
for number, line in enumerate(lines):
    match = re.match(r" ([A-Za-z]\w*) (\\\S+ |[A-Za-z_]\w*) \(", line)
    if match and match.group(2).strip() in declared:
        name = match.group(2).strip()
        lines[number] = f" {match.group(1)} {name}_cell{' ' if name.startswith(chr(92)) else ''} (" + line[match.end():]
        renamed += 1
open(sys.argv[2], "w").write("\n".join(lines))
if renamed:
    print(f"check_scan: note, {renamed} instances share their name with a net, which Verilog forbids; "
          "the simulation renames them")
SCRIPT

# Build the simulation
# Verilator takes about five minutes on this netlist, so a build is kept while the
# netlist, the models and the testbench stay the same.
sources=(scripts/scan_shift_tb.sv "$simulated" "$out/cells.v" "$out/models.v")
checksum=$(cat "${sources[@]}" | md5sum | cut -d' ' -f1)
if [ ! -x "$out/sim/Vscan_shift_tb" ] || [ "$(cat "$out/sim/checksum" 2>/dev/null)" != "$checksum" ]; then
  echo "check_scan: building the simulation with Verilator, see $out/verilator.log"
  rm -rf "$out/sim"
  if ! verilator --binary --timing -j 4 -Mdir "$out/sim" --top-module scan_shift_tb \
      -Wno-fatal -Wno-lint -Wno-style -fno-dfg -CFLAGS -O0 --x-assign unique --x-initial unique \
      "${sources[@]}" > "$out/verilator.log" 2>&1; then
    grep -m5 '%Error' "$out/verilator.log"
    fail "Verilator could not build the simulation, see $out/verilator.log"
  fi
  echo "$checksum" > "$out/sim/checksum"
  echo "check_scan: built in $((SECONDS - start)) s"
fi

# Shift every chain
# Flip-flops start from random values, so a scan-out bit that does not follow its chain
# input shows up as a wrong bit even though Verilator has no unknown value.
echo "check_scan: shifting with seed $seed"
"$out/sim/Vscan_shift_tb" +chains="$chains" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  2>&1 | tee "$out/scan_shift.log" | grep -v '^- \|Verilog \$finish'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^SCAN FAIL' "$out/scan_shift.log" && fail "$(grep -m1 '^SCAN FAIL' "$out/scan_shift.log" | sed 's/^SCAN FAIL //'), see $out/scan_shift.log"
grep -q '^SCAN PASS$' "$out/scan_shift.log" || fail "the simulation gave no result, see $out/scan_shift.log"
flops=$(awk '{ flops += $2 } END { print flops }' "$chains")
compared=$(awk '/^scan_shift: [0-9]+ bits compared/ { print $2 }' "$out/scan_shift.log")
echo "check_scan: 16 chains, $flops flip-flops, $compared bits compared, $((SECONDS - start)) s"
echo "check_scan: PASS"
