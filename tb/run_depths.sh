#!/bin/sh
set -e
. "$(dirname "$0")/setup.sh"
seed=${SEED:-1}
out="${BUILD:-$root/build}/tb/depths"
mkdir -p "$out"

sh tb/files.sh "$root" > "$out/files.f"

status=0
for depth in ${DEPTHS:-2 4 8}; do
  unit="$out/depth_$depth.sv"
  depth_unit "$depth" "$unit"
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
