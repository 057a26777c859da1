#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh  Run named make steps and count passes and failures
# ----------------------------------------------------------------------------
# Usage: run_steps.sh STEP... ; each STEP is a make target. A step that fails
# is reported and the next one still runs, so one landing shows every miss.

set -u

passed=0
failed=0
failures=()
begin=$(date +%s)
mkdir -p build/steps

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/steps/$step.log" 2>&1; then
    passed=$((passed + 1))
    status=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    status=FAIL
  fi
  echo "step $step: $status in $(( $(date +%s) - start )) s (build/steps/$step.log)"
  if [ "$status" = FAIL ]; then
    tail -n 25 "build/steps/$step.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
