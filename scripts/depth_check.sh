#!/usr/bin/env bash
# runs the workload at DESC_DEPTH 8 and at the depth the package sets, and
# fails unless both lose nothing and keep the same link load and video figure
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/depth_check
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# RTL_DIR=build/eco/src/rtl runs a patched copy
rtl_dir=${RTL_DIR:-rtl}

planned=$(sed -n 's/.*parameter int DESC_DEPTH = \([0-9]*\);.*/\1/p' "$rtl_dir/psl_pkg.sv")
if [ -z "$planned" ]; then
  echo "depth_check: DESC_DEPTH not found in $rtl_dir/psl_pkg.sv" >&2
  exit 2
fi

summary() {
  grep -E "^FIGURE|link busy|traffic:" "$1" | sed 's/^\[[0-9]* ns\] //'
}

# DEPTH_CHECK="8 N" compares another depth against 8
read -r -a depths <<< "${DEPTH_CHECK:-8 $planned}"
for depth in "${depths[@]}"; do
  dir=$out/depth_$depth
  mkdir -p "$dir"
  sed "s/parameter int DESC_DEPTH = [0-9]*;/parameter int DESC_DEPTH = $depth;/" "$rtl_dir/psl_pkg.sv" > "$dir/psl_pkg.sv"
  rtl=$(ls "$rtl_dir"/*.sv | grep -v psl_pkg.sv)
  verilator --binary --timing -j 4 -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --top-module porthole_tb \
    --Mdir "$dir/obj" -o sim \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_{512x32,256x32,256x16}_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    "$kit"/sg13g2_io/verilog/sg13g2_io.v \
    "$dir/psl_pkg.sv" $rtl -f tb/porthole_tb.f > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
  "$dir/obj/sim" +test=workload +period_ns=8.696 > "$dir/run.log" 2>&1 || true
  if ! tail -1 "$dir/run.log" | grep -q "BENCH PASS" && ! grep -q "^BENCH PASS" "$dir/run.log"; then
    echo "depth_check: workload failed at depth $depth (see $dir/run.log)" >&2
    exit 1
  fi
  summary "$dir/run.log" > "$dir/summary.txt"
  echo "depth $depth:"
  sed 's/^/  /' "$dir/summary.txt"
done

if ! cmp -s "$out/depth_${depths[0]}/summary.txt" "$out/depth_${depths[1]}/summary.txt"; then
  echo "depth_check: depth ${depths[0]} and depth ${depths[1]} differ" >&2
  exit 1
fi
echo "depth_check: depth ${depths[0]} and depth ${depths[1]} carry the same traffic"
