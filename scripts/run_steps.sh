#!/usr/bin/env bash
# Runs each named make target in turn. Every step runs, and the run fails if any of them failed.
set -u

label=$1
shift
passed=0
failed=0
failures=()

for step in "$@"; do
  echo "== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    verdict=passed
  else
    failed=$((failed + 1))
    failures+=("$step")
    verdict=FAILED
  fi
  echo "== $step $verdict in $(( $(date +%s) - start )) s"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
