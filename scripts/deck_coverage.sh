#!/bin/bash
# Deck coverage: the drc check with each of several seeds on the final GDS, and the windows judged
# Usage: scripts/deck_coverage.sh OUT SIGNOFF_OUT JOBS RUNS SEED [SEED ...]
#
# For each SEED, runs `signoff run signoff/dewberry_gru.toml --only drc --seed SEED -j JOBS
# --out OUT/seedSEED`, RUNS of them side by side, and notes the SHA-1 of the GDS that it
# judged in OUT/seedSEED.gds_sha1. A seed whose folder passed on a GDS of the same SHA-1 is
# not run again. Then scripts/drc_windows.py lists, for the sign-off run's own draw
# (SIGNOFF_OUT) and each seed, the windows judged and the markers outside the stock rules,
# and the windows that none judged with the placed cells in them (OUT/coverage.txt).
# Fails if any seed's check fails or cannot run, or if the listing fails.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 5 ]; then
  echo "usage: deck_coverage.sh OUT SIGNOFF_OUT JOBS RUNS SEED [SEED ...]"
  exit 2
fi
out=$1 from=$2 jobs=$3 runs=$4
shift 4
results=build/flow/results/asap7/dewberry_gru/release13_eco
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
for file in "$results/6_final.gds" "$results/6_final.def" "$from/report.json" \
    "$lef/fakeram_256x128.lef" "$lef/fakeram_256x64.lef"; do
  [ -f "$file" ] || { echo "deck_coverage: $file is missing"; exit 1; }
done
command -v signoff > /dev/null || { echo "deck_coverage: the signoff command is not installed"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds_sha1=$(sha1sum < "$results/6_final.gds" | cut -c1-40)

run_seed() {
  local seed=$1 folder=$out/seed$1
  if [ "$(cat "$folder.gds_sha1" 2> /dev/null)" = "$gds_sha1" ] && grep -q '^PASS  drc' "$folder.log" 2> /dev/null; then
    echo "deck_coverage: seed $seed passed on this GDS before; not run again"
    return 0
  fi
  rm -f "$folder.gds_sha1"
  signoff run signoff/dewberry_gru.toml --only drc --seed "$seed" -j "$jobs" --out "$folder" > "$folder.log" 2>&1
  if ! grep -q '^PASS  drc' "$folder.log"; then
    echo "deck_coverage: seed $seed failed (see $folder.log)"
    return 1
  fi
  echo "$gds_sha1" > "$folder.gds_sha1"
  echo "deck_coverage: seed $seed passed"
}
export -f run_seed
export out gds_sha1 jobs

status=0
printf '%s\n' "$@" | xargs -P "$runs" -I SEED bash -c 'run_seed SEED' || status=1
folders=()
for seed in "$@"; do
  folders+=("$out/seed$seed")
done
"${PYTHON_EXE:-python3}" scripts/drc_windows.py --def "$results/6_final.def" --lef "$lef/fakeram_256x128.lef" \
  --lef "$lef/fakeram_256x64.lef" 241.056 214.65 25 22 "$from" "${folders[@]}" > "$out/coverage.txt" || status=1
grep -v '^  windows' "$out/coverage.txt"
[ "$status" -eq 0 ] || echo "deck_coverage: failed"
exit "$status"
