#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export HOME=${HOME:-/tmp}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
  fi
  tail -n 15 "build/ci/$name.log"
}

# DESIGN FILES
step design-lists python3 scripts/gen_design_json.py --check

# DESIGN AND BENCH
step signoff-link signoff run signoff/cfe_link.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/link -j 7
step signoff-top signoff run signoff/cfe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/top -j 7

# PARTITION THROUGH GLOBAL PLACEMENT
step place-link make ci-place
step equiv-link tools/equiv.sh cfe_link build/cfe_link/ci_place/cfe_link.def build/ci/equiv_link

# EARLY SIGN-OFF
step early-link signoff run signoff/cfe_link.toml --early build/cfe_link/ci_place/cfe_link.def \
  --out build/signoff-ci/link_early -j 4
step synth-top tools/synth.sh cfe_top build/ci/synth_top
step early-top signoff run signoff/cfe_top.toml --early build/ci/synth_top/netlist.v \
  --out build/signoff-ci/top_early -j 4

# FLOORPLAN
step floorplan make check-floorplan CHECK_LINK_DB=build/cfe_link/ci_place/cfe_link.odb
step floorplan-cases make test-check-floorplan CHECK_LINK_DB=build/cfe_link/ci_place/cfe_link.odb

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
