#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sim=${SIM:-$(sed -n 's/^SIM *= *//p' tools/tools.mk)}
if [ -z "$sim" ]; then
  echo "SIM is not set and tools/tools.mk does not define it" >&2
  exit 2
fi
seed=${SEED:-1}
out="${BUILD:-$root/build}/tb/depths"
mkdir -p "$out"

sh tb/files.sh "$root" > "$out/files.f"

# Neither simulator takes a parameter below the top from -G, so each depth is
# set by a defparam unit handed to the simulator as a second top.
status=0
for depth in ${DEPTHS:-2 4 8}; do
  unit="$out/depth_$depth.sv"
  {
    echo "module cfe_depth_override;"
    for link in 0 1 2 3; do
      echo "  defparam cfe_tb.dut.u_link$link.RESP_SKID_DEPTH = $depth;"
    done
    echo "endmodule"
  } > "$unit"
  for test in ${TESTS:-workload read skid}; do
    log="$out/${test}_depth_$depth.log"
    code=0
    $sim -f "$out/files.f" "$unit" --top cfe_tb --top cfe_depth_override \
      +test="$test" +seed="$seed" +period_ns=0.98 > "$log" 2>&1 || code=$?
    result=$(tail -n 1 "$log")
    echo "RESP_SKID_DEPTH $depth $test: $result, exit $code ($log)"
    grep -e "^RATE" -e "^FIGURE" "$log" | sed 's/^/  /'
    if [ "$code" != 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then status=1; fi
  done
done
exit $status
