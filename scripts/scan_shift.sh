#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
out=${2:-build/gatesim/scan_$level}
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

# TRACE
# The expected lengths come from the netlist alone. The shift runs 64 cycles
# past the longest chain, so that every chain shows at least that many bits.
longest=$(python3 scripts/scan_shift.py trace $netlists --top $top --out "$out/chains.json") || {
  echo "FAIL: the chains of $top could not be traced"
  exit 1
}
cycles=$((longest + 64))

# SHIFT
start=$(date +%s)
$SIM -f "$CELLS" $netlists tb/gate/$bench.sv --top $bench +shift=$cycles > "$out/sim.log" 2>&1
sim_status=$?
echo "$top: shifted $cycles cycles in $(($(date +%s) - start)) s (exit $sim_status, $out/sim.log)"

# RESULT
python3 scripts/scan_shift.py compare "$out/chains.json" "$out/sim.log"
status=$?
if [ $sim_status -ne 0 ]; then
  echo "FAIL: the simulator exited with $sim_status"
  status=1
fi
exit $status
