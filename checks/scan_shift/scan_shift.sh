#!/bin/bash
# ===========================================================================
# scan_shift.sh  Scan shift simulation of one level's netlist
# ===========================================================================

set -uo pipefail

level=${1:?usage: scan_shift.sh iller_lane|iller_gpd}
BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/checks/scan_shift/$level}
LANE_NETLIST=${LANE_NETLIST:-$BUILD/iller_lane/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/iller_gpd/6_final.v}
# The top's gate-level simulation took 1,674 s in run top-route-10 with
# other checks beside it, so the guard leaves twice that
SCAN_SHIFT_TIMEOUT=${SCAN_SHIFT_TIMEOUT:-3600}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

here=$(cd "$(dirname "$0")" && pwd)
sram_model=$here/../four_state/fakeram_256x64.v
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL $level: $*"
  exit 1
}

case $level in
  iller_lane) netlists=("$LANE_NETLIST") ;;
  iller_gpd)  netlists=("$TOP_NETLIST" "$LANE_NETLIST") ;;
  *)          fail "unknown level" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing"
done

rm -rf "$OUT"
mkdir -p "$OUT"

# ---------------------------------------------------------------------------
# Cell models from Liberty
# ---------------------------------------------------------------------------

# Every flavour's cells at the typical corner, since only their functions
# are used. Liberty gives the clock gates no function; the trace writes
# their models.
libraries=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_*.lib* 2>/dev/null)
[ -n "$libraries" ] || fail "no Liberty files in $lib_dir"
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func -overwrite $library;"
done
yosys -q -p "$reads write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty files, see $OUT/cells.log"

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

netlist_arguments=()
for netlist in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$netlist")
done

python3 "$here/scan_chains.py" --top "$level" "${netlist_arguments[@]}" \
  --cells "$OUT/cells.v" --cells "$sram_model" \
  --table "$OUT/chain_table.svh" --report "$OUT/chains.txt" --stubs "$OUT/extra_cells.v" \
  | tee "$OUT/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$OUT/chain_table.svh" ] || fail "the trace wrote no chain table"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

bench=$here/scan_shift_${level#iller_}_tb.sv
iverilog -g2012 -o "$OUT/shift.vvp" -I "$OUT" -I "$here" -s "scan_shift_${level#iller_}_tb" \
  "$bench" "${netlists[@]}" "$OUT/cells.v" "$OUT/extra_cells.v" "$sram_model" \
  > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "iverilog failed"; }

start=$(date +%s)
timeout "$SCAN_SHIFT_TIMEOUT" vvp -n "$OUT/shift.vvp" > "$OUT/shift.log" 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(PASS|FAIL) chain|^SCAN SHIFT|^FAIL" "$OUT/shift.log"

[ $sim_status -ne 124 ] || fail "simulation timed out after $SCAN_SHIFT_TIMEOUT s"
[ $sim_status -eq 0 ]   || fail "vvp exited with $sim_status, see $OUT/shift.log"
[ $trace_status -eq 0 ] || fail "chain trace failed, see $OUT/trace.log"
grep -q "^SCAN SHIFT PASS" "$OUT/shift.log" || fail "simulation mismatch, see $OUT/shift.log"
grep -q "^FAIL" "$OUT/shift.log" && fail "simulation mismatch, see $OUT/shift.log"

echo "PASS $level: every chain shifts as traced, simulated in $seconds s"
