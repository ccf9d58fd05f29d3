#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
out=${2:-build/gatesim/reset_$level}
link_netlist=${LINK_NETLIST:-build/cfe_link/final/cfe_link.v}
top_netlist=${TOP_NETLIST:-build/cfe_top/final/cfe_top.v}
if [ -z "${SIM:-}" ] || [ ! -f "${CELLS:-}" ]; then
  echo "FAIL: SIM and CELLS (the list of cell and memory models) must be set" >&2
  exit 2
fi
mkdir -p "$out"

case $level in
  link) netlists="$link_netlist"; top=cfe_link; bench=link_tb ;;
  top) netlists="$link_netlist $top_netlist"; top=cfe_top; bench=top_tb ;;
  *) echo "usage: $0 link|top [OUT_DIR]" >&2; exit 2 ;;
esac

# SIMULATION
# Every flop, latch and memory row starts at X and every input is driven.
start=$(date +%s)
$SIM -f "$CELLS" $netlists tb/gate/$bench.sv --top $bench > "$out/sim.log" 2>&1
sim_status=$?
echo "$top: reset simulation in $(($(date +%s) - start)) s (exit $sim_status, $out/sim.log)"

# RESULT
grep -E "^(RESET| *ok|UNKNOWN) " "$out/sim.log"
if [ $sim_status -ne 0 ]; then
  echo "FAIL: the simulator exited with $sim_status"
  exit 1
fi
grep -q "^RESET CHECK PASS" "$out/sim.log" && exit 0
grep -q "^RESET CHECK" "$out/sim.log" || echo "FAIL: the bench gave no result"
exit 1
