#!/usr/bin/env bash
# model-check the downstream link protocol; exits non-zero on any error,
# time-out or missing tool
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

# name, source, optional sed expression that sets a constant
runs=(
  "messages|messages.m|"
  "pipeline|pipeline.m|"
  "pipeline_stalled_link|pipeline.m|s/^  LINK_STALLS: false;/  LINK_STALLS: true;/"
)

status=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name source edit <<<"$entry"
  model=$build/$name.m
  if [ -n "$edit" ]; then
    sed "$edit" "$here/$source" >"$model"
    if cmp -s "$model" "$here/$source"; then
      echo "run_models: $name: constant not found in $source" >&2
      exit 2
    fi
  else
    cp "$here/$source" "$model"
  fi

  rumur --deadlock-detection off --threads "$threads" --output "$build/$name.c" "$model"
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^\s*[0-9]+ states,' "$build/$name.log" | tail -1 | sed 's/^\s*//' || true)

  if [ $code -eq 124 ]; then
    echo "$name: FAIL, time-out after ${limit} s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL in ${seconds} s, see $build/$name.log"
    grep -E "failed|violated|out-of-range|Assertion" "$build/$name.log" | head -3 || true
    status=1
  else
    echo "$name: pass in ${seconds} s, $explored"
  fi
done
exit $status
