#!/bin/bash
# ===========================================================================
# scan_d_proof.sh  Proof that shift mode leaves every D input unused
# ===========================================================================

set -uo pipefail

BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/checks/scan_d_proof}
LANE_NETLIST=${LANE_NETLIST:-$BUILD/iller_lane/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/iller_gpd/6_final.v}
LEVELS=${LEVELS:-iller_lane iller_gpd}
LIBERTY_SUBSTITUTE=${LIBERTY_SUBSTITUTE:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL scan_d_proof: $*"
  echo "SCAN D PROOF FAIL"
  exit 1
}

rm -rf "$OUT"
mkdir -p "$OUT"

# ---------------------------------------------------------------------------
# Sequential Liberty files of every corner of the flow
# ---------------------------------------------------------------------------

libraries=$(echo 'source flow/common/platform.tcl
foreach corner $corners {
  foreach library $corner_libs($corner) {
    if {[string match *_SEQ_* [file tail $library]]} { puts $library }
  }
}' | (cd "$project" && tclsh)) || fail "the platform settings could not be read"
[ -n "$libraries" ] || fail "the platform names no sequential Liberty file"

# A substitute replaces the platform file of the same name
liberty_arguments=()
for library in $libraries; do
  for substitute in $LIBERTY_SUBSTITUTE; do
    [ "$(basename "$substitute")" = "$(basename "$library")" ] && library=$substitute
  done
  liberty_arguments+=(--liberty "$library")
done

netlists=()
netlist_arguments=()
for level in $LEVELS; do
  case $level in
    iller_lane) netlist=$LANE_NETLIST ;;
    iller_gpd)  netlist=$TOP_NETLIST ;;
    *)          fail "unknown level $level" ;;
  esac
  [ -s "$netlist" ] || fail "netlist $netlist is missing"
  netlists+=("$netlist")
  netlist_arguments+=(--netlist "$netlist")
done

# ---------------------------------------------------------------------------
# Cell functions with SE = 1
# ---------------------------------------------------------------------------

python3 "$here/scan_d_proof.py" "${netlist_arguments[@]}" "${liberty_arguments[@]}" \
  --masters "$OUT/scan_masters.txt" > "$OUT/liberty.txt" 2>&1
liberty_status=$?
grep -E "^(FAIL|INFO)|^SCAN D PROOF" "$OUT/liberty.txt"
echo "$(grep -c '^PASS' "$OUT/liberty.txt") cell views proven, see $OUT/liberty.txt"

# ---------------------------------------------------------------------------
# Scan enable of every scan flip-flop under the shift constraints
# ---------------------------------------------------------------------------

case_status=0
for level in $LEVELS; do
  SCAN_LEVEL=$level SCAN_LANE_NETLIST=$LANE_NETLIST SCAN_TOP_NETLIST=$TOP_NETLIST \
    SCAN_MASTERS="$OUT/scan_masters.txt" \
    sta -no_init -no_splash -exit "$here/scan_enable_case.tcl" > "$OUT/$level.case.log" 2>&1 || case_status=1
  grep -E "^(PASS|FAIL) |^     " "$OUT/$level.case.log" \
    || { tail -5 "$OUT/$level.case.log"; fail "no result for $level, see $OUT/$level.case.log"; }
  grep -q "^PASS $level.scan_enable " "$OUT/$level.case.log" || case_status=1
done

[ $liberty_status -eq 0 ] || fail "a scan flip-flop's next state depends on D with SE = 1"
[ $case_status -eq 0 ]    || fail "a scan enable is not held at 1 in shift mode"
echo "SCAN D PROOF PASS"
