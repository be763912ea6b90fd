#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the CI lanes side by side and counts the results
# ============================================================================

set -uo pipefail

# Each argument is a lane, THREADS:STEP,STEP,... The lanes run at the same
# time, and a lane runs its steps in order at its thread count. A step
# written STEP@AFTER first waits for the step AFTER, whether it passed or
# not, and then takes the files in CI_BUILT as they stand (make -o).
log_dir=build/ci
done_dir=$log_dir/done
results=$log_dir/results
mkdir -p "$log_dir"
rm -rf "$done_dir"
mkdir -p "$done_dir"
: > "$results"

keep_built=()
for file in ${CI_BUILT:-}; do
  keep_built+=(-o "$file")
done

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

steps=()
for lane in "$@"; do
  if ! [[ $lane =~ ^[0-9]+:[a-z0-9-]+(@[a-z0-9-]+)?(,[a-z0-9-]+(@[a-z0-9-]+)?)*$ ]]; then
    echo "ci.sh: lane '$lane' is not THREADS:STEP[@AFTER],..."
    exit 2
  fi
  IFS=, read -ra items <<< "${lane#*:}"
  for item in "${items[@]}"; do
    steps+=("${item%@*}")
  done
done

# A step that waits for one that never runs would hold CI for ever
for lane in "$@"; do
  IFS=, read -ra items <<< "${lane#*:}"
  for index in "${!items[@]}"; do
    item=${items[index]}
    [[ $item == *@* ]] || continue
    after=${item#*@}
    later=" $(printf '%s ' "${items[@]:index}" | sed 's/@[a-z0-9-]*//g')"
    if [[ " ${steps[*]} " != *" $after "* || $later == *" $after "* ]]; then
      echo "ci.sh: $item waits for a step that does not run before it"
      exit 2
    fi
  done
done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A step's line and the tail of its log are printed under a lock, so that
# the lanes do not mix their output
run_step() {
  local step=$1 threads=$2 start result seconds
  shift 2
  start=$(date +%s)
  if make --no-print-directory "$@" "$step" THREADS="$threads" >"$log_dir/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  seconds=$(( $(date +%s) - start ))
  {
    flock 9
    printf '%-20s %s  %5d s  %2d threads  at %4d s\n' "$step" "$result" "$seconds" "$threads" \
      "$(( $(date +%s) - ci_start ))"
    if [ "$result" = FAIL ]; then
      tail -n 40 "$log_dir/$step.log" | sed 's/^/    /'
    fi
    echo "$step $result" >> "$results"
  } 9>>"$log_dir/print.lock"
  touch "$done_dir/$step"
}

run_lane() {
  local threads=${1%%:*} items item after
  IFS=, read -ra items <<< "${1#*:}"
  for item in "${items[@]}"; do
    if [[ $item == *@* ]]; then
      after=${item#*@}
      while [ ! -e "$done_dir/$after" ]; do
        sleep 2
      done
      run_step "${item%@*}" "$threads" "${keep_built[@]}"
    else
      run_step "$item" "$threads"
    fi
  done
}

ci_start=$(date +%s)
for lane in "$@"; do
  run_lane "$lane" &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A step without a result line counts as failed
passed=0
failed_steps=()
for step in "${steps[@]}"; do
  if grep -qx "$step PASS" "$results"; then
    passed=$((passed + 1))
  else
    failed_steps+=("$step")
  fi
done

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, ${#failed_steps[@]} failed, $(( $(date +%s) - ci_start )) s"
[ ${#failed_steps[@]} -eq 0 ]
