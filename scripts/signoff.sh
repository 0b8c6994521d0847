#!/usr/bin/env bash
# the chip from a clean checkout to GDS, the sign-off command whole, and every own check that
# judges a target; the own checks all run even after one fails
set -uo pipefail
cd "$(dirname "$0")/.."

flags=("$@")
passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  echo "=== $name"
  local start
  start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# the layout; nothing below can run without it
echo "=== build"
if ! make --no-print-directory synth report_place gds; then
  echo "signoff: the chip did not build"
  exit 1
fi

# own checks on the final database and the RTL
run check-targets make --no-print-directory check-targets-final
run scan-shift make --no-print-directory scan-shift-final
run trunks make --no-print-directory trunks
run x-after-reset make --no-print-directory x-after-reset
run depth-check make --no-print-directory depth-check
run report-route make --no-print-directory report_route

# the command, whole; SIGNOFF OPEN means every failure is a row of signoff/pending
echo "=== signoff run ${flags[*]}"
mkdir -p build/signoff
signoff run signoff/porthole.toml --out build/signoff/porthole "${flags[@]}" 2>&1 | tee build/signoff/porthole.log
verdict=$(grep -o 'SIGNOFF [A-Z]*' build/signoff/porthole.log | tail -1)
case "$verdict" in
  "SIGNOFF PASS" | "SIGNOFF OPEN") passed=$((passed + 1)) ;;
  *) failed=$((failed + 1)); failures+=("signoff run (${verdict:-no verdict})") ;;
esac

# electromigration and the drop maps read the command's supply currents
run em make --no-print-directory em
run power-maps make --no-print-directory power-maps

# the same at the fast corner's supply currents
run power-fast make --no-print-directory power-fast
run em-fast make --no-print-directory em-fast
run power-maps-fast make --no-print-directory power-maps-fast

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: ${verdict:-no verdict}; $passed passed, $failed failed"
[ "$failed" -eq 0 ]
