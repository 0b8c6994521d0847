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

# the chip from RTL to GDS with seal ring and fill; nothing below can run without it
echo "=== build"
if ! make --no-print-directory synth report_place gds; then
  echo "signoff: the chip did not build"
  exit 1
fi

# own checks on the final database and the RTL
run check-targets make --no-print-directory check-targets-final
run test-scripts make --no-print-directory test-scripts
run scan-shift make --no-print-directory scan-shift-final
run trunks make --no-print-directory trunks
run x-after-reset make --no-print-directory x-after-reset
run depth-check make --no-print-directory depth-check
run fifo-reset-check make --no-print-directory fifo-reset-check
run fifo-reset-check-2.1 make --no-print-directory fifo-reset-check-2.1
run report-route make --no-print-directory report_route

# stuck-at patterns of the routed netlist: the generator's own tests, the generator,
# then its patterns on the netlist with the kit's cell models, a flipped expected bit that must
# fail, a read-back pattern that breaks a macro's access rule and must fail, forced faults apart
# from the generator, and the redundancy proofs
run test-atpg make --no-print-directory test-atpg
run atpg make --no-print-directory atpg ATPG_THREADS=8
run pattern-sim make --no-print-directory pattern-sim
run pattern-sim-flip make --no-print-directory pattern-sim-flip
run pattern-sim-access make --no-print-directory pattern-sim-access
run pattern-sim-parallel make --no-print-directory pattern-sim-parallel
run pattern-faults make --no-print-directory pattern-faults
run pattern-faults-unforced make --no-print-directory pattern-faults-unforced
run redundancy-proofs make --no-print-directory redundancy-proofs REDUNDANCY_THREADS=8

# read data nets forced stuck in the memory test of the final netlist
run bist-dout make --no-print-directory bist-dout

# the command, whole; SIGNOFF OPEN means every failure is a row of signoff/pending
echo "=== signoff run ${flags[*]}"
mkdir -p build/signoff
signoff run signoff/porthole.toml --out build/signoff/porthole "${flags[@]}" 2>&1 | tee build/signoff/porthole.log
verdict=$(grep -o 'SIGNOFF [A-Z]*' build/signoff/porthole.log | tail -1)
case "$verdict" in
  "SIGNOFF PASS" | "SIGNOFF OPEN") passed=$((passed + 1)) ;;
  *) failed=$((failed + 1)); failures+=("signoff run (${verdict:-no verdict})") ;;
esac

# a sample of the patterns on the SDF of the sign-off's parasitics, at the slow and the fast corner,
# and each memory port's read path on them
run pattern-sdf make --no-print-directory pattern-sdf
run read-paths make --no-print-directory read-paths

# clock gate enables in every mode, and the skew among each clock's registers beside the command's
# skew figure, on the same parasitics
run gating-paths make --no-print-directory gating-paths
run clock-report make --no-print-directory clock-report

# core power against 85% of release 1.4's
run core-power make --no-print-directory core-power

# electromigration and the drop maps read the command's supply currents
run em make --no-print-directory em
run power-maps make --no-print-directory power-maps

# the same at the fast corner's supply currents
run power-fast make --no-print-directory power-fast
run em-fast make --no-print-directory em-fast
run power-maps-fast make --no-print-directory power-maps-fast
run pad-currents make --no-print-directory pad-currents

# hand-off views, each read back
run views make --no-print-directory views

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: ${verdict:-no verdict}; $passed passed, $failed failed"
[ "$failed" -eq 0 ]
