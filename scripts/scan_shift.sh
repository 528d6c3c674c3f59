#!/bin/sh
# Riverain-ILU scan shift
#
# usage: scripts/scan_shift.sh [DATABASE]   (SCAN_SHIFT_SEED sets the pattern seed)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-build/flow/lanes2}
seed=${SCAN_SHIFT_SEED:-1}

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# pick the database
if [ $# -ge 1 ]; then
  database=$1
elif [ -f "$results/6_final.odb" ]; then
  database=$results/6_final.odb
else
  database=
  for candidate in $(ls "$results"/*.odb 2>/dev/null | sort -r); do
    if openroad -python -exit scripts/scan_shift.py stitched "$candidate" > /dev/null 2>&1; then
      database=$candidate
      break
    fi
  done
  [ -n "$database" ] || fail "no database in $results has stitched chains"
fi
[ -f "$database" ] || fail "$database is missing"
name=$(basename "$database" .odb)
out=build/scan_shift/$(basename "$(dirname "$database")")/$name
rm -rf "$out"
mkdir -p "$out"

# Work on a copy, because the flow may rewrite its database during the run.
cp "$database" "$out/design.odb" || fail "can't copy $database"
echo "scan_shift: $database"

# write the netlist
if ! SCAN_SHIFT_DB=$out/design.odb SCAN_SHIFT_NETLIST=$out/netlist.v \
    timeout 300 openroad -no_init -threads 4 -exit scripts/scan_shift.tcl > "$out/netlist.log" 2>&1; then
  tail -n 20 "$out/netlist.log"
  fail "the netlist was not written (see $out/netlist.log)"
fi
grep '^scan_shift' "$out/netlist.log"

# trace the chains
timeout 300 openroad -python -exit scripts/scan_shift.py trace "$out/design.odb" \
  "$out/chains.txt" "$out/macros.v" > "$out/trace.log" 2>&1
traced=$?
grep '^scan_shift' "$out/trace.log"
[ -s "$out/chains.txt" ] || fail "the trace wrote no chains (see $out/trace.log)"

# generate the cell models
# read_liberty skips the clock gates, whose Liberty has only a statetable, so
# their models come from tests/scan_shift/clock_gates.sv.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  fail "yosys could not model the cells (see $out/cells.log)"
fi
for gate in sg13g2_slgcp_1 sg13g2_lgcp_1; do
  if grep -q "^module $gate(" "$out/cells.v"; then
    fail "yosys modelled $gate, which would clash with the hand-written model"
  fi
done

# build
echo "scan_shift: building with Icarus"
if ! timeout 600 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv tests/scan_shift/clock_gates.sv \
    "$out/cells.v" "$out/macros.v" "$out/netlist.v" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "the build failed (see $out/build.log)"
fi

# shift
echo "scan_shift: running, seed $seed"
arguments=$(awk '{printf "+length%d=%d +clock%d=%s +traced%d=%s ", $1, $2, $1, $3, $1, $4}' "$out/chains.txt")
timeout 900 vvp -n "$out/scan_shift.vvp" $arguments +seed="$seed" > "$out/run.log" 2>&1
simulated=$?
grep -v '\$finish called' "$out/run.log"
[ "$simulated" -eq 0 ] || fail "the simulation stopped with status $simulated (see $out/run.log)"

# judge
summary=$(grep '^scan_shift: [0-9]* of 8 chains pass$' "$out/run.log")
[ -n "$summary" ] || fail "the simulation gave no result (see $out/run.log)"
[ "$summary" = "scan_shift: 8 of 8 chains pass" ] || exit 1
[ "$traced" -eq 0 ] || fail "the trace found faults that shifting does not show (see above)"
exit 0
