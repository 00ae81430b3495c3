#!/bin/bash
# ===========================================================================
# four_state.sh  Unknown-state reset simulation of one level's RTL
# ===========================================================================

set -uo pipefail

level=${1:?usage: four_state.sh iller_lane|iller_gpd}
BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/checks/four_state/$level}
FOUR_STATE_TIMEOUT=${FOUR_STATE_TIMEOUT:-1200}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Files that stand in for the RTL file named after the module they hold
SUBSTITUTE=${SUBSTITUTE:-}

here=$(cd "$(dirname "$0")" && pwd)
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram_model=$here/fakeram_256x64.v

fail() {
  echo "FAIL $level: $*"
  exit 1
}

case $level in
  iller_lane) bench=four_state_lane_tb ;;
  iller_gpd)  bench=four_state_gpd_tb ;;
  *)          fail "unknown level" ;;
esac
[ -s "designs/$level.json" ] || fail "designs/$level.json is missing"
[ -s "$cell_models" ]        || fail "cell models $cell_models are missing"

rm -rf "$OUT"
mkdir -p "$OUT"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$level.json") \
  || fail "cannot read the file list of designs/$level.json"

for substitute in $SUBSTITUTE; do
  [ -s "$substitute" ] || fail "substitute $substitute is missing"
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$substitute" | head -1)
  replaced=""
  kept=""
  for file in $rtl_files; do
    if [ "$(basename "$file")" = "$module.sv" ]; then
      replaced=$file
      kept="$kept $substitute"
    else
      kept="$kept $file"
    fi
  done
  [ -n "$replaced" ] || fail "no RTL file of $level holds module ${module:-of $substitute}"
  echo "substitute $substitute for $replaced"
  rtl_files=$kept
done

iverilog -g2012 -o "$OUT/reset.vvp" -I "$here" -s "$bench" \
  "$here/$bench.sv" "$here/four_state_lane_source.sv" "$sram_model" $rtl_files "$cell_models" \
  > "$OUT/compile.log" 2>&1 || { grep -v "sorry" "$OUT/compile.log" | tail -20; fail "iverilog failed"; }

# ---------------------------------------------------------------------------
# Runs: every clock running from the start, and one lane clock stopped
# ---------------------------------------------------------------------------

# The two runs go side by side, one thread each
began=$(date +%s)
for start in running stopped; do
  ( timeout "$FOUR_STATE_TIMEOUT" vvp -n "$OUT/reset.vvp" "+start=$start" > "$OUT/$start.log" 2>&1
    echo $? > "$OUT/$start.status" ) &
done
wait
seconds=$(( $(date +%s) - began ))

status=0
for start in running stopped; do
  run_status=$(cat "$OUT/$start.status")
  grep -E "^(known|UNKNOWN|STUCK|note|FOUR STATE)" "$OUT/$start.log"
  if [ "$run_status" -eq 124 ]; then
    echo "FAIL $level $start: timed out after $FOUR_STATE_TIMEOUT s"
    status=1
  elif [ "$run_status" -ne 0 ]; then
    echo "FAIL $level $start: vvp exited with $run_status, see $OUT/$start.log"
    status=1
  elif ! grep -q "^FOUR STATE PASS" "$OUT/$start.log" || grep -qE "^(UNKNOWN|STUCK)" "$OUT/$start.log"; then
    echo "FAIL $level $start: an output is unknown after reset, see $OUT/$start.log"
    status=1
  else
    echo "PASS $level $start: no output unknown after any reset"
  fi
done
echo "$level: both runs took $seconds s"
exit $status
