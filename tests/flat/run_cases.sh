#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : flat timing verdict against folders of summaries
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

cases=tests/cases/flat_verdict
scratch=build/flat/verdict_cases
export FLAT_LEVELS=port FLAT_MODES=func FLAT_CORNERS="slow typical fast"

rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME STATUS VERDICT: the verdict on case NAME must exit with STATUS,
# give one line per session and end on exactly VERDICT
expect() {
  local name=$1 expected=$2 line=$3 log=$scratch/$1.log status=0
  FLAT_DIR=$cases/$name scripts/flat_run.sh verdict > "$log" 2>&1 || status=$?
  local sessions
  sessions=$(grep -c '^FLAT port func [a-z]*: \(PASS\|FAIL\) ' "$log")
  if ((status == expected && sessions == 3)) && [[ $(tail -n 1 "$log") == "$line" ]]; then
    echo "ok   $name (exit $status: $line)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, $sessions session lines, expected exit $expected and '$line'), see $log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

expect pass 0 "FLAT timing: PASS"

expect setup_negative 1 \
  "FLAT timing: FAIL port func slow (setup -12.5 ps, hold 14.3 ps)"

expect hold_negative 1 \
  "FLAT timing: FAIL port func typical (setup not timed, hold -0.0 ps), port func fast (setup not timed, hold -1.3 ps)"

# ----------------------------------------------------------------------------
# Summaries that cannot be read
# ----------------------------------------------------------------------------

expect summary_missing 1 \
  "FLAT timing: FAIL port func typical (no summary at $cases/summary_missing/port/func_typical/summary.txt)"

expect summary_empty 1 \
  "FLAT timing: FAIL port func typical (summary holds 0 lines, not one)"

expect unparsable 1 \
  "FLAT timing: FAIL port func slow (setup '11,5' is no figure, hold 14.3 ps)"

expect setup_dash 1 \
  "FLAT timing: FAIL port func slow (setup '-' where a figure is due, hold 14.3 ps)"

expect field_missing 1 \
  "FLAT timing: FAIL port func fast (setup not timed, no hold_wns)"

expect wrong_session 1 \
  "FLAT timing: FAIL port func fast (summary is of port func slow)"

echo "$passed passed, $failed failed"
((failed == 0))
