#!/bin/bash
# -----------------------------------------------------------------------------
# run_checks.sh : run make targets as checks, count passes
# -----------------------------------------------------------------------------
# Each argument is a make target. Every target runs even after a failure; the log of each
# stays in build/checks/TARGET.log and its last lines are printed when it fails.

mkdir -p build/checks
passed=0
failed=0
failed_names=""

for target in "$@"; do
  log="build/checks/${target}.log"
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
  printf '%-28s %s  %4ds\n' "$target" "$status" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
done

[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
