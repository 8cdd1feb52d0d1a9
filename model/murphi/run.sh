#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : build and check the Murphi models
# -----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the assertion text that the counterexample must end in.
# A variant differs from its model only in the constants given.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m"
  local log="$build/$name.log"

  local start=$SECONDS
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -qE "^ +$constant *:" "$source"; then
      echo "FAIL $name: constant $constant not found in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i -E "s/^( +$constant *: *)[^;]*;/\1$value;/" "$source"
  done

  # A counterexample is searched with one thread, which gives the shortest
  # trace and the same trace on every run.
  local count=$threads
  [ "$expect" = pass ] || count=1

  if ! rumur --quiet --threads "$count" --deadlock-detection stuck \
        --output "$build/$name.c" "$source" > "$log" 2>&1 ||
     ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: build failed, see $log"
    failures=$((failures + 1))
    return
  fi

  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  local figures
  figures=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired in' "$log" | sed 's/^\s*//')
  local took="$((SECONDS - start)) s with the build"

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$figures" ]; then
      echo "PASS $name: $figures ($took)"
    else
      echo "FAIL $name: $(grep -m1 -E 'Assertion failed|Invariant|deadlock|error' "$log")"
      failures=$((failures + 1))
    fi
  else
    if grep -q "Assertion failed: .*$expect" "$log" && [ -n "$figures" ]; then
      echo "PASS $name (counterexample as expected: $expect): $figures ($took)"
      echo "    $(grep -m1 '^Startstate' "$log")"
      echo "    $(grep -c '^Rule ' "$log") rules to the error, trace in $log"
    else
      echo "FAIL $name: expected the counterexample \"$expect\", got: $(grep -m1 -E 'Assertion failed|Invariant|deadlock|No error' "$log")"
      failures=$((failures + 1))
    fi
  fi
}

# Mask switch over the link
check mask_switch            mask_switch pass
check mask_switch_all_crc32  mask_switch "stream word" CORRUPT_ALL=true
check mask_switch_short_mf   mask_switch "stream word" ROWS=2 DESKEW_DEPTH=2

# Receive alignment per cycle
check rx_align               rx_align    pass
check rx_align_read1         rx_align    pass READ_DELAY=1
check rx_align_read1_lockrow rx_align    "stale or overwritten" READ_DELAY=1 OBSERVE_EDGES=1
check rx_align_lockrow       rx_align    "output cycle changed" OBSERVE_EDGES=1
check rx_align_own_latency   rx_align    "output cycle changed" OWN_LATENCY=true

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL: $failures configuration(s)"
  exit 1
fi
echo "MODEL PASS in $SECONDS s"
