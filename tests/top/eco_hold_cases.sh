#!/usr/bin/env bash
# ============================================================================
# eco_hold_cases.sh : the routed hold ECO's comparison against bad inputs
# ============================================================================
# Each case is the folder pair in tests/cases/eco_hold with one change, and
# flow/top/eco_hold_compare.py must give the expected exit status on it:
# 0 on the pair as it is, 1 where a figure got worse, 2 where a list is
# missing or cannot be read.

set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/eco_hold
scratch=build/eco_hold_cases
passed=0
failed=0

# expect NAME STATUS EDIT [TOLERANCE]: copy the pair, run EDIT in the copy,
# compare
expect() {
  local name=$1 expected=$2 edit=$3 tolerance=${4:-} status=0
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name"
  cp -r "$cases/before" "$cases/after" "$scratch/$name/"
  (cd "$scratch/$name" && eval "$edit")
  python3 flow/top/eco_hold_compare.py "$scratch/$name/before" "$scratch/$name/after" $tolerance \
    > "$scratch/$name.log" 2>&1 || status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "ok   $name (exit $status: $(tail -n 1 "$scratch/$name.log"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, expected $expected), see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

expect pass         0 true
expect hold_worse   1 "sed -i 's/^wns\thold\t4.10/wns\thold\t-25.00/' after/need_shift_fast.tsv"
expect hold_met     0 "sed -i 's/^wns\thold\t-21.00/wns\thold\t30.00/' before/need_shift_fast.tsv; sed -i 's/^wns\thold\t4.10/wns\thold\t25.00/' after/need_shift_fast.tsv"
expect hold_below   1 "sed -i 's/^wns\thold\t-21.00/wns\thold\t30.00/' before/need_shift_fast.tsv; sed -i 's/^wns\thold\t4.10/wns\thold\t8.00/' after/need_shift_fast.tsv"
expect setup_within 0 "sed -i 's/^wns\tsetup\t-68.90/wns\tsetup\t-80.00/' after/need_func_slow.tsv"
expect setup_worse  1 "sed -i 's/^wns\tsetup\t-68.90/wns\tsetup\t-90.00/' after/need_func_slow.tsv"
expect setup_tight  1 "sed -i 's/^wns\tsetup\t-68.90/wns\tsetup\t-72.00/' after/need_func_slow.tsv" 2.0
expect tolerance    2 true late
expect slew_worse   1 "printf 'slew\tu_p2/send_data[%s]\t1.010\n' 3 4 5 >> after/need_shift_slow.tsv"
expect unreadable   2 "printf 'hold\tu_b/D\tlate\n' >> after/need_func_typical.tsv"
expect missing      2 "rm after/need_shift_typical.tsv"
expect no_wns       2 "sed -i '/^wns/d' before/need_func_fast.tsv"

echo "ECO hold cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
