#!/usr/bin/env bash
# builds a release again from its commit in a folder of its own and compares its results with a
# table of names, paths in the checkout and sha256 sums; the table's targets line names the make
# targets that build them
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

# table
targets=()
names=()
paths=()
sums=()
while read -r -a fields; do
  case "${fields[0]:-}" in
    '' | '#'*) continue ;;
    targets)
      if [ ${#targets[@]} -ne 0 ] || [ ${#fields[@]} -lt 2 ]; then
        echo "rebuild_release: $table needs exactly one targets line with at least one target" >&2
        exit 2
      fi
      targets=("${fields[@]:1}")
      continue ;;
  esac
  if [ ${#fields[@]} -ne 3 ] || ! [[ ${fields[2]} =~ ^[0-9a-f]{64}$ ]]; then
    echo "rebuild_release: $table: not a line of name, path and sha256: ${fields[*]}" >&2
    exit 2
  fi
  names+=("${fields[0]}")
  paths+=("${fields[1]}")
  sums+=("${fields[2]}")
done < "$table"

if [ ${#names[@]} -eq 0 ]; then
  echo "rebuild_release: $table lists no result" >&2
  exit 2
fi
if [ $build -eq 1 ] && [ ${#targets[@]} -eq 0 ]; then
  echo "rebuild_release: $table names no make targets" >&2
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
    make --no-print-directory FLOW_THREADS=8 ATPG_THREADS=8 "${targets[@]}") || status=$?

  elapsed=$(( $(date +%s) - start ))
  echo "rebuild_release: make ended with status $status at $(date -u '+%Y-%m-%d %H:%M:%S UTC'), $((elapsed / 60)) min $((elapsed % 60)) s"
fi

# results against the table
results=()
mismatches=0
rows=${#names[@]}
for index in "${!names[@]}"; do
  got=missing
  if [ -f "$folder/src/${paths[$index]}" ]; then
    got=$(sha256sum "$folder/src/${paths[$index]}" | cut -d' ' -f1)
  fi
  verdict=match
  if [ "$got" != "${sums[$index]}" ]; then
    verdict=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  results+=("${names[$index]} ${sums[$index]} $got $verdict")
done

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
