#!/usr/bin/env bash
# ============================================================================
# short_edge_cases.sh : scripts/short_edge_gaps.py on the written cases
# ============================================================================
# Each bad case must fail on its own rule, the good case, the gap inside the
# kit's cell alone and the gap at a via onto a cell pin must pass, the same
# pad without its via must fail, and a missing GDS must fail as not run.

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=build/drc_cases
rm -rf "$work"
mkdir -p "$work"
"$python" tests/cases/short_edges/make_cases.py "$work" || { echo "short_edge_cases: FAIL: cases not written"; exit 1; }

failed=0
expect() {
  local case=$1 status=$2 rule=$3
  "$python" scripts/short_edge_gaps.py "$work/$case.gds" case_top "$work/$case" --jobs 2 --layers M1,M2 \
    > "$work/$case.log" 2>&1
  local got=$?
  local ok=1
  [ "$got" -eq "$status" ] || ok=0
  if [ "$rule" != "-" ]; then
    awk -F'\t' -v rule="$rule" 'NR > 1 && $2 == "drawn" && $3 == rule { found = 1 } END { exit !found }' \
      "$work/$case/short_edge_gaps.tsv" 2> /dev/null || ok=0
  fi
  if [ "$ok" -eq 1 ]; then
    echo "short_edge_cases: $case: exit $got as expected"
  else
    echo "short_edge_cases: $case: FAIL: exit $got, expected $status with rule $rule"
    failed=1
  fi
}

expect good_tips 0 -
expect bad_tips 1 S.4
expect bad_tip_side 1 S.2
expect bad_mid_tips 1 S.3
expect bad_mixed_tips 1 S.5
expect cell_only 0 -
expect pin_via 0 -
expect pin_pad_no_via 1 S.2
expect missing_file 2 -

if [ "$failed" -eq 0 ]; then
  echo "short_edge_cases: PASS: 9 cases"
else
  echo "short_edge_cases: FAIL"
fi
exit $failed
