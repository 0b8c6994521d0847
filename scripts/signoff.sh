#!/usr/bin/env bash
# the chip from a clean checkout to GDS, the sign-off command whole, and every own check that
# judges a target; the own checks all run even after one fails
set -uo pipefail
cd "$(dirname "$0")/.."

flags=("$@")

# final DEFs of release 1.1 (run route-5) and release 1.2 (run eco-1), which make must build again
# byte for byte
RELEASE_11_DEF=5f004386377ab70bb83505ac7dd93eba8f31677a2d9248dca7af8ff653091386
RELEASE_12_DEF=4a18fc510c171478e035bf310a4072b44f5cd1203f36cd717095f47a66b059ba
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

# release 1.1's layout, release 1.2's functional ECO on it, then release 1.4's memory bypass on
# that; nothing below can run without them
echo "=== build"
if ! make --no-print-directory synth report_place gds functional_eco dft_eco; then
  echo "signoff: the chip did not build"
  exit 1
fi

# the releases below must be the ones they were signed off on
run release-1.1-layout bash -c "sha256sum build/flow/eco/porthole.def | grep -q '^$RELEASE_11_DEF '"
run release-1.2-layout bash -c "sha256sum build/eco/layout/porthole.def | grep -q '^$RELEASE_12_DEF '"

# own checks on release 1.4's final database and the patched RTL
run check-targets make --no-print-directory check-targets-final
run test-scripts make --no-print-directory test-scripts
run scan-shift make --no-print-directory scan-shift-final
run trunks make --no-print-directory trunks
run x-after-reset make --no-print-directory x-after-reset
run depth-check make --no-print-directory depth-check
run report-route make --no-print-directory report_route

# stuck-at patterns of release 1.4's routed netlist: the generator's own tests, the generator,
# then its patterns on the netlist with the kit's cell models, a flipped expected bit that must
# fail, forced faults apart from the generator, and the redundancy proofs
run test-atpg make --no-print-directory test-atpg
run atpg make --no-print-directory atpg ATPG_THREADS=8
run pattern-sim make --no-print-directory pattern-sim
run pattern-sim-flip make --no-print-directory pattern-sim-flip
run pattern-sim-parallel make --no-print-directory pattern-sim-parallel
run pattern-faults make --no-print-directory pattern-faults
run pattern-faults-unforced make --no-print-directory pattern-faults-unforced
run redundancy-proofs make --no-print-directory redundancy-proofs REDUNDANCY_THREADS=8

# read data nets forced stuck in the memory test of the final netlist
run bist-dout make --no-print-directory bist-dout

# the command, whole, on release 1.4; SIGNOFF OPEN means every failure is a row of signoff/pending
echo "=== signoff run ${flags[*]}"
mkdir -p build/signoff
signoff run signoff/porthole_dft.toml --out build/signoff/porthole_dft "${flags[@]}" 2>&1 | tee build/signoff/porthole_dft.log
verdict=$(grep -o 'SIGNOFF [A-Z]*' build/signoff/porthole_dft.log | tail -1)
case "$verdict" in
  "SIGNOFF PASS" | "SIGNOFF OPEN") passed=$((passed + 1)) ;;
  *) failed=$((failed + 1)); failures+=("signoff run (${verdict:-no verdict})") ;;
esac

# a sample of the patterns on the SDF of the sign-off's parasitics, at the slow and the fast corner,
# and each memory port's read path on them
run pattern-sdf make --no-print-directory pattern-sdf
run read-paths make --no-print-directory read-paths

# electromigration and the drop maps read the command's supply currents
run em make --no-print-directory em
run power-maps make --no-print-directory power-maps

# the same at the fast corner's supply currents
run power-fast make --no-print-directory power-fast
run em-fast make --no-print-directory em-fast
run power-maps-fast make --no-print-directory power-maps-fast
run pad-currents make --no-print-directory pad-currents

# release 1.1's configuration on the bench and its netlists, where its erratum shows as open rows
echo "=== signoff run release 1.1 bench and gatesim"
signoff run signoff/porthole.toml --only bench,gatesim --out build/signoff/porthole_1.1 2>&1 \
  | tee build/signoff/porthole_1.1.log
verdict_11=$(grep -o 'SIGNOFF [A-Z]*' build/signoff/porthole_1.1.log | tail -1)
if [ "$verdict_11" = "SIGNOFF PARTIAL" ] && grep -q '^OPEN  bench' build/signoff/porthole_1.1.log \
  && grep -q '^OPEN  gatesim' build/signoff/porthole_1.1.log && ! grep -q '^FAIL\|^ERROR' build/signoff/porthole_1.1.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("release 1.1 bench and gatesim (${verdict_11:-no verdict}, where its erratum must stand open)")
fi

# hand-off views of release 1.4, each read back
run views make --no-print-directory -f tools/views.mk FLOW=build/dft VIEWS_DB=build/dft/layout/porthole views

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: ${verdict:-no verdict}; $passed passed, $failed failed"
[ "$failed" -eq 0 ]
