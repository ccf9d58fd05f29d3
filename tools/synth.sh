#!/usr/bin/env bash
set -euo pipefail
level=$1
out=${2:-build/$level/synth}
mkdir -p "$out"
if SYNTH_THREADS=${SYNTH_THREADS:-4} gatesyn tools/synth.tcl "$level" "$out" > "$out/synth.log" 2>&1; then
  grep -E '^Note: \[FLOW-040\]' "$out/synth.log" || true
  cat "$out/summary.txt"
else
  status=$?
  grep -E '^ERROR' "$out/synth.log" | head -20
  echo "synthesis of $level failed (exit $status), see $out/synth.log"
  exit $status
fi
