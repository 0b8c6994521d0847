#!/bin/sh
# usage: flow/run_pictures.sh RUN [FLOW_DIR [OUT_DIR]], from the top of the repository
set -eu

run=$1
flow=${2:-build/flow}
out=${3:-runs}
logs=${PICTURE_LOGS:-$flow/pictures}
mkdir -p "$out" "$logs"
export QT_QPA_PLATFORM=offscreen
export FLOW_THREADS="${FLOW_THREADS:-4}"

# routed layout and a core corner from the GDS
${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}} flow/picture.py --gds "$flow/gds/porthole.gds" --legend --size 3000 \
    --title "porthole $run, routed GDS" --out "$out/$run-layout.png" --corner "$out/$run-corner.png" \
    > "$logs/layout.log" 2>&1 || { tail -20 "$logs/layout.log"; exit 1; }

# placed density and routing congestion as heat maps
for map in density congestion; do
    case $map in
        density) def=$flow/detail_place/porthole.def ;;
        congestion) def=$flow/global_route/porthole.def ;;
    esac
    PICTURE_MAP=$map PICTURE_DEF=$def PICTURE_OUT="$out/$run-$map.png" PICTURE_TITLE="porthole $run" \
        openroad -no_init -gui -exit flow/run_pictures.tcl > "$logs/$map.log" 2>&1 || { tail -20 "$logs/$map.log"; exit 1; }
    tail -1 "$logs/$map.log"
done
