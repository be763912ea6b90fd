#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the CI steps in order and counts the results
# ============================================================================

set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps+=("$step")
  fi
  printf '%-20s %s  %5d s\n' "$step" "$result" "$(( $(date +%s) - start ))"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
