#!/bin/bash
# -----------------------------------------------------------------------------
# bench_misses.sh : compare a unit bench's failed cases with the listed misses
# -----------------------------------------------------------------------------
# Usage: bench_misses.sh LOG NAME PENDING
# Passes when the bench ran to its verdict and the cases that failed are
# exactly those listed in PENDING as NAME/CASE. An unlisted failure fails,
# and so does a listed case that passed or did not run.

log=$1
name=$2
pending=$3

for file in "$log" "$pending"; do
  [ -f "$file" ] || { echo "$name: missing $file"; exit 1; }
done
if ! grep -q "^BENCH \(PASS\|FAIL\)" "$log" || grep -q "watchdog" "$log"; then
  echo "$name: the bench did not reach its verdict"
  tail -5 "$log"
  exit 1
fi

failed=$(sed -n 's/^CASE \([^ ]*\) FAIL.*/\1/p' "$log" | sort)
passed=$(sed -n 's/^CASE \([^ ]*\) PASS.*/\1/p' "$log" | sort)
listed=$(sed -n "s|^$name/\([^ ]*\) .*|\1|p" "$pending" | sort)
status=0

for case_name in $failed; do
  if ! grep -qx "$case_name" <<< "$listed"; then
    echo "$name: case $case_name failed and is not listed in $pending"
    status=1
  fi
done
for case_name in $listed; do
  if grep -qx "$case_name" <<< "$passed"; then
    echo "$name: case $case_name passed; remove its row from $pending"
    status=1
  elif ! grep -qx "$case_name" <<< "$failed"; then
    echo "$name: listed case $case_name did not run"
    status=1
  fi
done

count=$(grep -c "^CASE " "$log")
misses=$(grep -c . <<< "$listed")
[ -z "$listed" ] && misses=0
if [ $status -eq 0 ]; then
  echo "$name: PASS ($count cases, $misses listed misses)"
fi
exit $status
