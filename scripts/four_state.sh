#!/bin/sh
# Riverain-ILU four-state check after reset
#
# usage: scripts/four_state.sh [NETLIST]   (default build/flow/lanes2/1_synth.v)
#
# Icarus 13 cannot read the RTL (it rejects a part select of a function result
# in ilu_position.sv), so the check runs on the synthesized netlist with the
# kit's four-state cell and SRAM models.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/lanes2/1_synth.v}
out=build/four_state/$(basename "$(dirname "$netlist")")
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ ! -f "$netlist" ]; then
  echo "four_state: FAIL, no netlist at $netlist"
  exit 1
fi

# build
echo "four_state: building $netlist with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    tests/four_state/four_state_tb.sv "$netlist" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  echo "four_state: FAIL, the build failed (see $out/build.log)"
  exit 1
fi

# run
echo "four_state: running"
timeout 600 vvp -n "$out/four_state.vvp" | tee "$out/run.log"
if grep -q '^FOUR_STATE PASS' "$out/run.log" && ! grep -q 'FOUR_STATE FAIL' "$out/run.log"; then
  echo "four_state: PASS"
  exit 0
fi
echo "four_state: FAIL"
exit 1
