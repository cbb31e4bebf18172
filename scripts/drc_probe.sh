#!/bin/bash
# Probe which windows drc seeds draw, without running the deck
# Usage: scripts/drc_probe.sh OUTROOT SEED [SEED ...]
#
# For each seed, starts `signoff run signoff/dewberry_gru.toml --only drc --seed SEED`
# with --out OUTROOT/probeSEED in a session of its own, waits until the check has written
# its window clips and started the deck on the first one, and then stops that session
# (every process in the session of the command it started, by that session id).
# scripts/drc_windows.py --plan then picks the seeds that together draw every window, and
# those are run in full. A probe judges nothing: its folder holds clips and no verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

root=${1:?usage: drc_probe.sh OUTROOT SEED [SEED ...]}
shift
[ $# -gt 0 ] || { echo "drc_probe: name at least one seed"; exit 2; }
mkdir -p "$root"
failed=0
for seed in "$@"; do
  out="$root/probe$seed"
  setsid signoff run signoff/dewberry_gru.toml --only drc --seed "$seed" -j 1 --out "$out" \
    > "$root/probe$seed.log" 2>&1 &
  leader=$!
  # The clips are all written before the deck starts on the first of them, which leaves
  # its command line in windowK.log.cmd; then the clip count must hold still
  for second in $(seq 1 900); do
    if compgen -G "$out/drc/window*.log.cmd" > /dev/null || ! kill -0 "$leader" 2> /dev/null; then
      break
    fi
    sleep 1
  done
  before=-1
  count=$(ls "$out"/drc/window*.gds 2> /dev/null | wc -l)
  while [ "$count" -ne "$before" ]; do
    sleep 3
    before=$count
    count=$(ls "$out"/drc/window*.gds 2> /dev/null | wc -l)
  done
  # The check starts each deck in a process group of its own, so the whole session goes
  pkill -TERM -s "$leader" 2> /dev/null
  wait "$leader" 2> /dev/null
  count=$(ls "$out"/drc/window*.gds 2> /dev/null | wc -l)
  if ! compgen -G "$out/drc/window*.log.cmd" > /dev/null || [ "$count" -lt 100 ]; then
    echo "drc_probe: seed $seed wrote $count clips before it stopped; see $root/probe$seed.log"
    failed=$((failed + 1))
  else
    echo "drc_probe: seed $seed drew $count windows"
  fi
done
[ "$failed" -eq 0 ]
