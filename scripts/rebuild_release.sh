#!/usr/bin/env bash
# builds a release again from its commit in a folder of its own and compares its results with a
# table of names, paths in the checkout and sha256 sums
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 COMMIT FOLDER TABLE | --compare-only FOLDER TABLE" >&2
  exit 2
}

build=1
if [ "${1:-}" = "--compare-only" ]; then
  build=0
  shift
  [ $# -eq 2 ] || usage
  folder=$1
  table=$2
else
  [ $# -eq 3 ] || usage
  commit=$1
  folder=$2
  table=$3
fi

# the source folder is emptied below, so it must lie in build/
case "/$folder/" in
  */../* | */./*) echo "rebuild_release: $folder must not contain . or .." >&2; exit 2 ;;
esac
case "$folder" in
  build/?*) ;;
  *) echo "rebuild_release: $folder is not a folder under build/" >&2; exit 2 ;;
esac
if [ ! -s "$table" ]; then
  echo "rebuild_release: no hash table $table" >&2
  exit 2
fi

# checkout and build
status=0
if [ $build -eq 1 ]; then
  git rev-parse --quiet --verify "$commit^{commit}" > /dev/null || { echo "rebuild_release: no commit $commit" >&2; exit 2; }
  start=$(date +%s)
  echo "rebuild_release: $commit into $folder/src, started $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
  rm -rf "$folder/src" "$folder/home" "$folder/hashes.txt"
  mkdir -p "$folder/src" "$folder/home"
  git archive "$commit" | tar -x -C "$folder/src"

  # The release's make gets the machine's variables alone and an empty home folder, because the
  # calling make exports its own settings (MAKEFLAGS, PLACE_DENSITY) and the release's makefiles
  # would take them in place of their defaults. The recorded DEFs were routed at 8 threads, and
  # the stamps hold the thread count.
  environment=(HOME="$(cd "$folder/home" && pwd)" TMPDIR=/tmp)
  for name in PATH LANG TERM PDK PDK_ROOT FLOW_HOME PYTHON_EXE PYENV_ROOT PYTHONDONTWRITEBYTECODE PYTHONUNBUFFERED; do
    if [ -n "${!name+set}" ]; then
      environment+=("$name=${!name}")
    fi
  done
  (cd "$folder/src" && env -i "${environment[@]}" \
    make --no-print-directory FLOW_THREADS=8 ATPG_THREADS=8 gds functional_eco dft_eco atpg) || status=$?

  elapsed=$(( $(date +%s) - start ))
  echo "rebuild_release: make ended with status $status at $(date -u '+%Y-%m-%d %H:%M:%S UTC'), $((elapsed / 60)) min $((elapsed % 60)) s"
fi

# results against the table
results=()
mismatches=0
rows=0
while read -r name path expected; do
  case "$name" in
    '' | '#'*) continue ;;
  esac
  rows=$((rows + 1))
  got=missing
  if [ -f "$folder/src/$path" ]; then
    got=$(sha256sum "$folder/src/$path" | cut -d' ' -f1)
  fi
  verdict=match
  if [ "$got" != "$expected" ]; then
    verdict=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  results+=("$name $expected $got $verdict")
done < "$table"

if [ $rows -eq 0 ]; then
  echo "rebuild_release: $table lists no result" >&2
  exit 2
fi
mkdir -p "$folder"
printf '%s\n' "${results[@]}" | tee "$folder/hashes.txt"

if [ $status -ne 0 ]; then
  echo "rebuild_release: the build failed (make status $status)"
  exit 1
fi
if [ $mismatches -ne 0 ]; then
  echo "rebuild_release: $mismatches of $rows results differ from the table"
  exit 1
fi
echo "rebuild_release: $rows of $rows results match"
