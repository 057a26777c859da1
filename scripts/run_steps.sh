#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh  Run make steps in lanes and count passes and failures
# ----------------------------------------------------------------------------
# Usage: run_steps.sh LANE... [-- LANE...]...
# A lane is one argument, a list of make targets that run in order. Lanes
# between two "--" run side by side, and the next group starts when all of
# them have ended. A step that fails is reported and the next one still
# runs, so one landing shows every miss.
#
# Lanes of one group must not build the same stage: two make processes
# would write its files at once. Later groups find those files made.

set -u

begin=$(date +%s)
mkdir -p build/steps
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# runs one lane, writing its report and its failed steps to files
run_lane() {
  local report=$1 failures=$2 step start status
  shift 2
  for step in $@; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/steps/$step.log" 2>&1; then
      status=PASS
    else
      status=FAIL
      echo "$step" >> "$failures"
    fi
    echo "step $step: $status in $(( $(date +%s) - start )) s (build/steps/$step.log)" >> "$report"
    if [ "$status" = FAIL ]; then
      tail -n 25 "build/steps/$step.log" | sed 's/^/    /' >> "$report"
    fi
  done
}

# runs the lanes of one group side by side and prints their reports
run_group() {
  local lane=0 group_start=$(date +%s)
  local pids=()
  for steps in "$@"; do
    lane=$((lane + 1))
    : > "$work/lane$lane.report"
    run_lane "$work/lane$lane.report" "$work/failures" $steps &
    pids+=($!)
  done
  wait "${pids[@]}"
  for index in $(seq 1 $lane); do
    cat "$work/lane$index.report"
  done
  echo "lanes side by side: $lane, $(( $(date +%s) - group_start )) s"
}

: > "$work/failures"
group=()
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    [ ${#group[@]} -gt 0 ] && run_group "${group[@]}"
    group=()
  else
    group+=("$argument")
  fi
done
[ ${#group[@]} -gt 0 ] && run_group "${group[@]}"

steps=$(printf '%s\n' "$@" | grep -v '^--$' | wc -w)
failed=$(wc -l < "$work/failures")
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(tr '\n' ' ' < "$work/failures")"
fi
echo "$((steps - failed)) passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
