#!/usr/bin/env bash
# runs each make target as a check and counts the outcomes
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  echo "=== check: $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== pass: $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== FAIL: $target ($(( $(date +%s) - start )) s)"
  fi
done

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
