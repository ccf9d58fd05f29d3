#!/bin/sh
set -e
. "$(dirname "$0")/setup.sh"
seed=${SEED:-1}
rtl=${RTL:-$root}
out="${BUILD:-$root/build}/tb/booking"
mkdir -p "$out"

{
  sh tb/files.sh "$rtl" tb/probe/cfe_booking_probe.sv
  echo tb/probe/cfe_booking_bind.sv
} > "$out/files.f"

# The sign-off command's design check refuses a bench that reaches inside
# the design, so the probe is bound by this second top and not by cfe_tb.
status=0
for test in ${TESTS:-workload read retry errors rrp search writes reads1 ready skid resets lines}; do
  log="$out/$test.log"
  code=0
  $sim -f "$out/files.f" --top cfe_tb --top cfe_booking_bind \
    +test="$test" +seed="$seed" +period_ns=0.98 > "$log" 2>&1 || code=$?
  result=$(tail -n 1 "$log")
  judged=$(grep -m 1 "^dispatch booking" "$log" || echo "dispatch booking not judged")
  echo "$test: $result, exit $code; $judged"
  grep "^ERROR" "$log" | head -n 3 | sed 's/^/  /'
  if [ "$code" != 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log" ||
     ! echo "$judged" | grep -q "links 1111"; then status=1; fi
done
exit $status
