#!/bin/bash
set -u
name=$1 jobs=$2 stamps=$3 version=$4
shift 4
also="" after="" memory=0
while [ $# -gt 0 ]; do
  case $1 in
    --also) also=$2; shift 2 ;;
    --after) after=$2; shift 2 ;;
    --memory) memory=$2; shift 2 ;;
    *) echo "usage: whole_run.sh NAME JOBS STAMPS VERSION [--also FILES] [--after RUN:CHECK] [--memory GB]" >&2
       exit 2 ;;
  esac
done

signoff=${SIGNOFF:-signoff}
report=${BUILD:-build}/signoff/$name/report.json
log=$stamps/$name.log
timeline=$stamps/timeline.txt
mkdir -p "$stamps"
rm -f "$stamps/$name.done" "$stamps/$name.ended"
now() { date -u +%Y-%m-%dT%H:%M:%SZ; }
available() { awk '/MemAvailable/ { print int($2 / 1048576) }' /proc/meminfo; }

# GATE
# A run can wait for another one to pass a check (the end of its busy
# phase), unless that run already has a verdict on its present inputs and so
# will not run; only lines written after this run was started count. Then it
# waits for the memory that its own peak needs.
if [ -n "$after" ]; then
  other=${after%%:*} check=${after#*:}
  marker=$stamps/$name.waiting
  touch "$marker"
  echo "$(now) $name waits for $other to pass $check" >> "$timeline"
  until { [ -f "$stamps/$other.done" ] && [ "$(head -n 1 "$stamps/$other.done")" = "$(cat "$stamps/$other.sha" 2>/dev/null)" ]; } \
      || { [ "$stamps/$other.log" -nt "$marker" ] && grep -Eq "^[A-Z/]+ +$check " "$stamps/$other.log"; } \
      || [ "$stamps/$other.ended" -nt "$marker" ]; do
    sleep 20
  done
  rm -f "$marker"
fi
until [ "$(available)" -ge "$memory" ]; do
  sleep 20
done

# RUN
echo "$(now) start $name -j $jobs, $(available) GB available" >> "$timeline"
start=$(date +%s)
$signoff run "signoff/$name.toml" -j "$jobs" ${SIGNOFF_FLAGS:-} > "$log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start + 30) / 60 ))
verdict=$(grep -E "^SIGNOFF [A-Z]+ $name" "$log" | tail -n 1)
echo "$(now) end $name after $minutes min, exit $status: ${verdict:-no verdict}" >> "$timeline"
touch "$stamps/$name.ended"
cat "$log"

# VERDICT
# A run that gave no verdict (a crash, a kill at the session's end) leaves no
# mark, so the next make starts it again. A verdict counts only if the stamp
# covers every file that the run hashed.
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF FAIL"*) ;;
  *) echo "$name: the run gave no verdict (exit $status)"; exit 1 ;;
esac
if [ ! "$report" -nt "$stamps/$name.sha" ]; then
  echo "$name: $report is older than the run"; exit 1
fi
${PYTHON:-python3} scripts/signoff_inputs.py "signoff/$name.toml" --check "$report" || exit 1
rm -f "$stamps/$name.after"
# shellcheck disable=SC2086
${PYTHON:-python3} scripts/signoff_inputs.py "signoff/$name.toml" --stamp "$stamps/$name.after" \
  --version "$version" --also $also || exit 1
if ! cmp -s "$stamps/$name.sha" "$stamps/$name.after"; then
  echo "$name: its inputs changed while it ran"; exit 1
fi
{ cat "$stamps/$name.sha"; echo "$verdict"; echo "$minutes min, ended $(now)"; } > "$stamps/$name.done"
exit 0
