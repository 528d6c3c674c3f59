#!/bin/sh
# Riverain-ILU read-to-output latency
#
# usage: scripts/latency.sh [RTL_DIR]   (RTL_DIR replaces rtl/, for a changed copy;
#        DESIGN_JSON names a level's design description, design.json by default)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=${1:-rtl}
design=${DESIGN_JSON:-design.json}
out=build/latency/$(basename "$design" .json)
mkdir -p "$out"

# collect the design files, taking rtl/ from RTL_DIR, and the level's defines
files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design" \
  | sed "s#rtl/#$rtl_dir/#g")
defines=$(python3 -c "import json,sys; print(' '.join(f'+define+{k}={v}' for k, v in (json.load(open(sys.argv[1])).get('defines') or {}).items()))" "$design") \
  || { echo "latency: FAIL, can't read $design"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# build
echo "latency: building $design with Verilator from $rtl_dir"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL $defines --top-module latency_tb --Mdir "$out/obj" -o latency \
    $files tests/latency/latency_tb.sv \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "latency: FAIL, the build failed (see $out/build.log)"
  exit 1
fi

# run
echo "latency: running"
timeout 300 "$out/obj/latency" | tee "$out/run.log"
line=$(grep '^latency max ' "$out/run.log" | tail -n 1)
cycles=$(echo "$line" | awk '{print $3}')
if [ -z "$cycles" ]; then
  echo "latency: FAIL, nothing measured"
  exit 1
fi
if [ "$cycles" -gt 10 ]; then
  echo "latency: FAIL, $cycles cycles is above 10"
  exit 1
fi
echo "latency: PASS, $cycles cycles"
