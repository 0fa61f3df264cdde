#!/usr/bin/env bash
# ============================================================================
# scan_inputs.sh : scan input check of the top, and its cases
# ============================================================================
# scan_inputs.sh check   the final netlists of both levels in functional mode
# scan_inputs.sh cases   the check on tests/cases/scan_inputs: the good
#                        netlist passes and each bad one fails

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${SCAN_INPUTS_DIR:-build/scan_inputs}
PORT_V=${SCAN_INPUTS_PORT_V:-build/flow/port/results/asap7/sarod_port/eco2/6_final.v}
TOP_V=${SCAN_INPUTS_TOP_V:-build/flow/top/results/asap7/sarod_ckpt/base/6_final.v}

# run NAME NETLISTS SDC prints the check's last line and returns its status
run() {
  local name=$1 netlists=$2 sdc=$3 status=0
  mkdir -p "$OUT"
  SCAN_INPUTS_NETLISTS=$netlists SCAN_INPUTS_DESIGN=sarod_ckpt SCAN_INPUTS_SDC=$sdc \
    SCAN_INPUTS_PORTS='scan_in*' SCAN_INPUTS_OUT=$OUT/$name.rpt \
    sta -no_init -no_splash -exit -threads 1 scripts/scan_inputs.tcl > "$OUT/$name.log" 2>&1 || status=$?
  if ! grep -q '^SCAN INPUTS: ' "$OUT/$name.log"; then
    echo "SCAN INPUTS: FAIL $name printed no verdict (exit $status), see $OUT/$name.log"
    return 1
  fi
  grep -h '^SCAN INPUTS: ' "$OUT/$name.log"
  return $status
}

case ${1:-} in
  check)
    run top "$PORT_V $TOP_V" constraints/sarod_ckpt_func.sdc
    ;;
  cases)
    dir=tests/cases/scan_inputs
    failed=0
    # Each case: its netlist, the status that the check must give, and for a
    # bad netlist the finding that the report must hold, so that a crash
    # does not count as the expected failure
    while IFS='|' read -r name want finding; do
      run "case_$name" "$dir/$name.v" "$dir/func.sdc" > "$OUT.case.txt" 2>&1
      got=$?
      [[ $got -ne 0 ]] && got=1
      result="$(tail -n 1 "$OUT.case.txt")"
      if [[ $got -ne $want ]]; then
        echo "scan input case $name: FAIL expected exit $want, got $got: $result"
        failed=1
      elif [[ -n $finding ]] && ! grep -q "^FAIL .*$finding" "$OUT/case_$name.rpt" 2> /dev/null; then
        echo "scan input case $name: FAIL exit $got, but the report has no '$finding': $result"
        failed=1
      else
        echo "scan input case $name: expected exit $want, got it: $result"
      fi
    done <<'CASES'
good|0|
captured|1|reaches u_reg2/D, which is no SI pin
enable_free|1|whose SE is 'X', not 0
output_port|1|reaches output port scan_out
CASES
    rm -f "$OUT.case.txt"
    if ((failed)); then echo "SCAN INPUT CASES: FAIL"; exit 1; fi
    echo "SCAN INPUT CASES: PASS"
    ;;
  *)
    echo "usage: scan_inputs.sh check | cases" >&2
    exit 2
    ;;
esac
