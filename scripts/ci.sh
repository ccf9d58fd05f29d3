#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export HOME=${HOME:-/tmp}
mkdir -p build/ci
rm -f build/ci/*.status

# Each step writes its log and its exit status. Steps of one lane run in
# order, and the three lanes run side by side on 6 + 5 + 4 cores.
step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo 0 > "build/ci/$name.status"
  else
    echo 1 > "build/ci/$name.status"
  fi
}

# DESIGN AND BENCH
lane_link() {
  step signoff-link signoff run signoff/cfe_link.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/link -j 6
}

lane_top() {
  step signoff-top signoff run signoff/cfe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/top -j 5
  step skid-depths sh tb/run_depths.sh
  step booking sh tb/run_booking.sh
  step rate sh tb/run_rate.sh
  step clk-rst sh tb/run_clk_rst.sh
}

# PARTITION THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF, FLOORPLAN
lane_layout() {
  step design-lists python3 scripts/gen_design_json.py --check
  step place-link make ci-place THREADS=4
  step equiv-link tools/equiv.sh cfe_link build/cfe_link/ci_place/cfe_link.def build/ci/equiv_link
  step early-link signoff run signoff/cfe_link.toml --early build/cfe_link/ci_place/cfe_link.def \
    --out build/signoff-ci/link_early -j 4
  step synth-top tools/synth.sh cfe_top build/ci/synth_top
  step early-top signoff run signoff/cfe_top.toml --early build/ci/synth_top/netlist.v \
    --out build/signoff-ci/top_early -j 4
  step floorplan make check-floorplan THREADS=4 CHECK_LINK_DB=build/cfe_link/ci_place/cfe_link.odb
  step floorplan-cases make test-check-floorplan THREADS=4 CHECK_LINK_DB=build/cfe_link/ci_place/cfe_link.odb
}

lane_link &
lane_top &
lane_layout &
wait

# REPORT
passed=0
failed=0
failures=()
for name in design-lists signoff-link signoff-top skid-depths booking rate clk-rst place-link equiv-link early-link synth-top early-top \
  floorplan floorplan-cases; do
  echo "=== $name"
  if [ "$(cat "build/ci/$name.status" 2> /dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
  fi
  tail -n 15 "build/ci/$name.log" 2> /dev/null || echo "no log"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
