#!/bin/sh
set -e
. "$(dirname "$0")/setup.sh"
out="${BUILD:-$root/build}/tb/rate"
mkdir -p "$out"

{
  sh tb/files.sh "$root" tb/probe/cfe_rate_probe.sv
  echo tb/probe/cfe_rate_bind.sv
} > "$out/files.f"

trace=""
if [ -n "$TRACE" ]; then trace=+rate_trace; fi

status=0
for depth in ${DEPTHS:-2 4 8}; do
  unit="$out/depth_$depth.sv"
  depth_unit "$depth" "$unit"
  for seed in ${SEEDS:-1 2 3 4 5 6 7 8 9 10}; do
    log="$out/workload_depth_${depth}_seed_$seed.log"
    code=0
    $sim -f "$out/files.f" "$unit" --top cfe_tb --top cfe_depth_override --top cfe_rate_bind \
      +test=workload +seed="$seed" +period_ns=0.98 $trace > "$log" 2>&1 || code=$?
    result=$(tail -n 1 "$log")
    figure=$(sed -n 's/^FIGURE rx_flits_per_cycle //p' "$log")
    echo "RESP_SKID_DEPTH $depth seed $seed: rx_flits_per_cycle $figure, $result, exit $code ($log)"
    grep -e "^ERROR" "$log" | head -n 3 | sed 's/^/  /'
    grep -e "cycles from" -e "idle cycles from" -e "no idle cycles" "$log" | sed 's/^/  /'
    if [ "$code" != 0 ] || [ "$result" != "BENCH PASS" ] || [ "$(grep -c 'cycles from' "$log")" != 4 ]; then
      status=1
    fi
  done
done
exit $status
