#!/usr/bin/env bash
# Each step is a make target. Every step runs, and the run fails if any of them failed.
set -u

steps=(${CI_STEPS:-model mutants ci-tile-place ci-tile-equiv early-tile ci-floorplan early-top})
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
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
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
