#!/bin/bash
out=$1
shift
read -r _ user nice system idle iowait irq softirq steal _ < /proc/stat
previous_busy=$((user + nice + system + irq + softirq + steal))
previous_total=$((previous_busy + idle + iowait))
# Every 30 s: memory available (GB), busy cores over the interval, the check
# folders of each sign-off run written in it, and the four largest processes.
while true; do
  sleep 30
  read -r _ user nice system idle iowait irq softirq steal _ < /proc/stat
  busy=$((user + nice + system + irq + softirq + steal))
  total=$((busy + idle + iowait))
  cores=$(awk -v b=$((busy - previous_busy)) -v t=$((total - previous_total)) -v n="$(nproc)" \
    'BEGIN { printf "%.1f", t ? n * b / t : 0 }')
  previous_busy=$busy
  previous_total=$total
  available=$(awk '/MemAvailable/ { printf "%.1f", $2 / 1048576 }' /proc/meminfo)

  active=""
  for folder in "$@"; do
    [ -d "$folder" ] || continue
    checks=$(find "$folder" -mindepth 2 -newermt "-35 seconds" -printf '%P\n' 2>/dev/null \
      | cut -d/ -f1 | sort -u | tr '\n' ',')
    active="$active $(basename "$folder"):[${checks%,}]"
  done
  processes=$(ps -eo rss=,comm= --sort=-rss | head -n 4 | awk '{ printf "%.1f:%s ", $1 / 1048576, $2 }')
  echo "$(date -u +%H:%M:%S) available=$available cores=$cores$active | $processes" >> "$out"
done
