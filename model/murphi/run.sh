#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_OUT:-$root/build/murphi}
limit=300
threads=3
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  apt-get update
  apt-get install -y rumur || exit 1
fi
rumur --version

# check NAME SOURCE [sed expression]
failed=0
check() {
  local name=$1 source=$2 edit=${3:-}
  sed -e "$edit" "$source" > "$out/$name.m"
  if [ -n "$edit" ] && cmp -s "$source" "$out/$name.m"; then
    echo "$name: SIZE EDIT DID NOT APPLY"
    failed=1
    return
  fi
  if ! rumur --quiet --threads $threads --pack-state off --output "$out/$name.c" "$out/$name.m" ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: BUILD FAILED"
    failed=1
    return
  fi

  local start=$SECONDS rc=0
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
  if [ $rc -eq 124 ]; then
    echo "$name: TIMED OUT after ${limit}s"
    failed=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAILED (exit $rc, ${seconds}s, $states)"
    grep -v Undefined "$out/$name.log" | grep -A2 "error trace for the error" | tail -1
    failed=1
  else
    echo "$name: passed (${seconds}s, $states)"
  fi
}

# MESSAGE MODEL
# Main size: responses of one and two flits, one corruption.
check link_messages "$here/link_messages.m"

# Errors both ways at once: one-flit packets, a grant of one, two corruptions.
check link_messages_two_errors "$here/link_messages.m" \
  's/^  GRANT: 2;/  GRANT: 1;/; s/^  OUR_LEN: 2;/  OUR_LEN: 1;/; s/^  ERRORS: 1;/  ERRORS: 2;/'

# TRANSMIT PIPELINE
check tx_pipeline "$here/tx_pipeline.m"

exit $failed
