#!/usr/bin/env bash
# proves survivor 27 of the sign-off's mutant draw equal in its context, and
# fails unless a mutant of the same subtraction that changes the events is refuted
set -uo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/mutant_proofs}/control_queue"
mkdir -p "$out"
status=0

for task in survivor control; do
  start=$SECONDS
  timeout 600 sby -f -d "$out/$task" tests/cases/proofs/control_queue.sby "$task" > "$out/$task.log" 2>&1
  result=$?
  verdict=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR)

  # sby exits 0 only when the task ends as its expect line says
  if [ $result -eq 0 ]; then
    echo "MUTANT PROOF PASS control_queue $task: $verdict as expected, $((SECONDS - start)) s"
  else
    echo "MUTANT PROOF FAIL control_queue $task: $verdict, exit $result, $((SECONDS - start)) s"
    grep -h 'summary' "$out/$task.log" | tail -5
    status=1
  fi
done

exit $status
