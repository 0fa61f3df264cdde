#!/usr/bin/env bash
# ============================================================================
# drc_full_die_cases.sh : scripts/drc_full_die.py on the written cases
# ============================================================================
# A V5 cut at the end of its M5 wire must fail on V5.M5.EN.1, the same cut
# inside the wire must pass with its V5.M6.AUX.2 markers counted as a rule
# that stock blocks break, and a run without the sign-off's set of those
# rules or without its GDS must fail as not run.

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=build/drc_cases/full_die
rm -rf "$work"
mkdir -p "$work"
"$python" tests/cases/drc_full_die/make_cases.py "$work" || { echo "drc_full_die_cases: FAIL: cases not written"; exit 1; }

failed=0
# expect CASE GDS STATUS LINE [ARGS...]: exit STATUS and, unless LINE is -,
# a report line that starts with LINE
expect() {
  local case=$1 gds=$2 status=$3 line=$4
  shift 4
  "$python" scripts/drc_full_die.py "$work/$gds.gds" case_top "$work/out_$case" --threads 2 --tile 5 "$@" \
    > "$work/$case.log" 2>&1
  local got=$?
  local ok=1
  [ "$got" -eq "$status" ] || ok=0
  if [ "$line" != "-" ]; then
    grep -q "^$line" "$work/out_$case/drc_full_die.txt" 2> /dev/null || ok=0
  fi
  if [ "$ok" -eq 1 ]; then
    echo "drc_full_die_cases: $case: exit $got as expected"
  else
    echo "drc_full_die_cases: $case: FAIL: exit $got, expected $status with line '$line'"
    failed=1
  fi
}

expect good good 0 "  V5.M6.AUX.2: "
expect bad_end bad_end 1 "  V5.M5.EN.1: "
expect no_stock_set good 2 "drc_full_die: FAIL: the check did not run" --signoff-home "$work/no_such_folder"
expect no_gds no_such_gds 2 "drc_full_die: FAIL: the check did not run"

if [ "$failed" -eq 0 ]; then
  echo "drc_full_die_cases: PASS: 4 cases"
else
  echo "drc_full_die_cases: FAIL"
fi
exit $failed
