#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : metric scripts against bad inputs, each must fail
# ============================================================================

# A missing input database fails its cases rather than skipping them.
set -u

results=build/flow/port/results/asap7/sarod_port/base
port_placed=${PORT_PLACED:-$results/3_place.odb}
port_cts=${PORT_CTS:-$results/4_1_cts.odb}
top_placed=${TOP_PLACED:-build/flow/top/results/asap7/sarod_ckpt/base/3_place.odb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

scratch=build/metrics/cases
mkdir -p "$scratch"
passed=0
failed=0

openroad_run() {
  openroad -exit -no_init -threads 1 "$@"
}

# build NAME INPUT: case database NAME from INPUT by tests/cases/metrics_NAME.tcl
build() {
  rm -f "$scratch/$1.odb"
  if [ ! -f "$2" ]; then
    echo "no input database $2" >"$scratch/$1_build.log"
    return
  fi
  CASE_ODB=$2 CASE_OUT=$scratch/$1.odb openroad_run tests/cases/metrics_$1.tcl \
    >"$scratch/$1_build.log" 2>&1
}

# expect NAME SCRIPT MESSAGE VAR=VALUE...: SCRIPT must fail and print MESSAGE
expect() {
  local name=$1 script=$2 message=$3
  shift 3
  env "$@" openroad -exit -no_init -threads 1 scripts/$script.tcl >"$scratch/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$scratch/$name.log"; then
    echo "ok   $name ($script fails: $message)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($script exit $status, expected '$message'), see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

expect slvt_missing slvt_share "no database at" \
  METRICS_LEVEL=port METRICS_ODB=$scratch/absent.odb

build slvt_swap "$port_placed"
expect slvt_swap slvt_share "SLVT share over 25.0% in sarod_port" \
  METRICS_LEVEL=port METRICS_ODB=$scratch/slvt_swap.odb

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------

expect utilization_level utilization "level port expects sarod_port" \
  METRICS_LEVEL=port METRICS_ODB=$top_placed

# Placed, the partition stands about seven points below its routed figure
expect utilization_placed utilization "partition utilization .* outside 57.0% to 59.0%" \
  METRICS_LEVEL=port METRICS_ODB=$port_placed

build channel_wide "$top_placed"
expect channel_wide utilization "top channel [0-9.]* um wide, over 12.0 um" \
  METRICS_LEVEL=top METRICS_ODB=$scratch/channel_wide.odb METRICS_PORT_ODB=$port_placed

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

expect hold_placed hold_buffers "before clock tree synthesis" \
  METRICS_LEVEL=port METRICS_ODB=$port_placed

expect hold_top_alone hold_buffers "no database at" \
  METRICS_LEVEL=top METRICS_ODB=$top_placed

build hold_overfull "$port_cts"
expect hold_overfull hold_buffers "sarod_port at .*limit 8.0%" \
  METRICS_LEVEL=port METRICS_ODB=$scratch/hold_overfull.odb

build hold_dangling "$port_cts"
expect hold_dangling hold_buffers "1 unclassified hold buffers in sarod_port" \
  METRICS_LEVEL=port METRICS_ODB=$scratch/hold_dangling.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
