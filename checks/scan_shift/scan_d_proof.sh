#!/bin/bash
# ===========================================================================
# scan_d_proof.sh  Proof that scan flip-flops ignore deselected inputs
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
# Cell functions with SE = 1 and SE = 0
# ---------------------------------------------------------------------------

python3 "$here/scan_d_proof.py" "${netlist_arguments[@]}" "${liberty_arguments[@]}" \
  --masters "$OUT/scan_masters.txt" > "$OUT/liberty.txt" 2>&1
liberty_status=$?
grep -E "^(FAIL|INFO)|^SCAN D PROOF" "$OUT/liberty.txt"
echo "$(grep -c '^PASS' "$OUT/liberty.txt") cell proofs passed, see $OUT/liberty.txt"

reasons=()
grep -q "^FAIL .*: with SE = 1 " "$OUT/liberty.txt" \
  && reasons+=("with SE = 1 a scan flip-flop's next state depends on D or does not follow SI")
grep -q "^FAIL .*: with SE = 0 " "$OUT/liberty.txt" \
  && reasons+=("with SE = 0 a scan flip-flop's next state depends on SI or does not follow D")
if grep "^FAIL " "$OUT/liberty.txt" | grep -qv ": with SE = [01] " \
    || { [ $liberty_status -ne 0 ] && [ ${#reasons[@]} -eq 0 ]; }; then
  reasons+=("a scan flip-flop's Liberty view could not be proven, see $OUT/liberty.txt")
fi

# ---------------------------------------------------------------------------
# Scan enables and scan inputs under each mode's constraints
# ---------------------------------------------------------------------------

declare -A check_reasons=(
  [scan_enable]="a scan enable is not held at 1 in shift mode"
  [scan_enable_func]="a scan enable is not held at 0 in functional mode"
  [scan_in_func]="a scan_in port reaches a pin other than the SI pin of a scan flip-flop"
)
for mode in shift func; do
  case $mode in
    shift) checks="scan_enable" ;;
    func)  checks="scan_enable_func scan_in_func" ;;
  esac
  for level in $LEVELS; do
    log=$OUT/$level.$mode.log
    SCAN_MODE=$mode SCAN_LEVEL=$level SCAN_LANE_NETLIST=$LANE_NETLIST SCAN_TOP_NETLIST=$TOP_NETLIST \
      SCAN_MASTERS="$OUT/scan_masters.txt" \
      sta -no_init -no_splash -exit "$here/scan_enable_case.tcl" > "$log" 2>&1
    grep -E "^(PASS|FAIL) |^     " "$log" \
      || { tail -5 "$log"; fail "no result for $level in $mode mode, see $log"; }
    if grep -q "^FAIL $level.setup " "$log"; then
      reasons+=("$level: the $mode mode check could not run, see $log")
      continue
    fi
    for check in $checks; do
      if grep -q "^FAIL $level.$check " "$log"; then
        reasons+=("$level: ${check_reasons[$check]}")
      elif ! grep -q "^PASS $level.$check " "$log"; then
        reasons+=("$level: no $check result, see $log")
      fi
    done
  done
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [ ${#reasons[@]} -gt 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "FAIL scan_d_proof: $reason"
  done
  echo "SCAN D PROOF FAIL"
  exit 1
fi
echo "SCAN D PROOF PASS"
