#!/usr/bin/env bash
# every landing: the reference model and the pattern generator on their own tests, the target
# checks' own tests, the lock, the RTL on the bench with coverage and mutants, the four-state reset
# check, the FIFO reset check, the chip through placement, equivalence, constraints on the placed design and the
# floorplan and scan targets
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(test-model test-atpg test-scripts function x-after-reset fifo-reset-check place equiv early check-targets scan-shift)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
