#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : make signoff stages for both levels, side by side
# ============================================================================
# The release run (--release) compares the run's figures with
# runs/signoff.csv, which the plain run of the same level writes, so each
# level's release run starts after its plain run. Every stage runs after a
# miss too, so that every figure is printed, and the script fails if any
# stage failed.

set -u
cd "$(dirname "$0")/.."

PORT_CORES=${PORT_CORES:-14}
TOP_CORES=${TOP_CORES:-14}
PORT_JOBS=${PORT_JOBS:-3}
TOP_JOBS=${TOP_JOBS:-12}
PORT_CFG=signoff/sarod_port.toml
TOP_CFG=signoff/sarod_ckpt.toml
LOGS=build/signoff_logs
TIMES=$LOGS/stages.txt

rm -rf "$LOGS"
mkdir -p "$LOGS"
echo "make signoff: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)," \
  "partition at $PORT_CORES threads, top at $TOP_CORES, started $(date -u +%FT%TZ)" > "$TIMES"

# stage NAME COMMAND... runs the command with its output in NAME.log, and
# appends its start, duration and exit status to stages.txt
stage() {
  local name=$1 start rc
  shift
  start=$(date +%s)
  echo "make signoff: $name started $(date -u +%TZ)"
  "$@" > "$LOGS/$name.log" 2>&1
  rc=$?
  printf '%-16s %s  %6d s  exit %d\n' "$name" "$(date -u -d @"$start" +%TZ)" \
    $(( $(date +%s) - start )) "$rc" >> "$TIMES"
  echo "make signoff: $name ended, exit $rc"
  return $rc
}

status=0

# ----------------------------------------------------------------------------
# Partition layout and views
# ----------------------------------------------------------------------------
# The ECO rounds start from the routed partition's 6_final.odb, which has
# no rule of its own in port.mk, so each round is made in order
stage port-layout bash -c "make port-final NUM_CORES=$PORT_CORES && make port-eco NUM_CORES=$PORT_CORES && make port-eco2 NUM_CORES=$PORT_CORES" || status=1
stage port-views make port-views NUM_CORES="$PORT_CORES" || status=1

# ----------------------------------------------------------------------------
# Partition sign-off beside the top's layout
# ----------------------------------------------------------------------------
# The release run makes every check of the plain run and adds the release
# bars (run release-1: 28 checks in each, the same figures), so the
# partition gets the release run alone, in the plain run's folder, which
# the views read. It takes fewer cores from the top's layout.
(
  stage port-release signoff run $PORT_CFG --release -j "$PORT_JOBS"
) &
port_lane=$!

top_rc=0
stage top-synth make top-synth NUM_CORES="$TOP_CORES" || top_rc=1
stage top-layout make top-layout NUM_CORES="$TOP_CORES" || top_rc=1
[ $top_rc -eq 0 ] || status=1

# The partition's sign-off report is an input of the views
wait $port_lane || status=1

# ----------------------------------------------------------------------------
# Top sign-off beside the project's checks
# ----------------------------------------------------------------------------
# The top's release run follows its plain run only when that passed: the
# release bars allow no pending row, so after SIGNOFF OPEN or FAIL the
# release run fails by definition (run release-1: SIGNOFF FAIL on the
# pending rows alone, 2,000 s on the critical path).
(
  rc=0
  stage top-signoff signoff run $TOP_CFG -j "$TOP_JOBS" || rc=1
  if grep -q "^SIGNOFF PASS" "$LOGS/top-signoff.log"; then
    stage top-release signoff run $TOP_CFG --release -j "$TOP_JOBS" \
      --out build/signoff_release/sarod_ckpt > /dev/null &
  else
    echo "make signoff: top release run not started: the plain run is not SIGNOFF PASS" | tee -a "$TIMES"
    rc=1
    true &
  fi
  release=$!
  # The flow's deck on the whole die of both levels, judged by the rules
  # that each level's sign-off run on the same GDS judges
  stage drc-full make -k drc-full || rc=1
  stage views make -k views views-cases || rc=1
  wait $release || rc=1
  exit $rc
) &
top_lane=$!

(
  rc=0
  stage flat-timing make -k flat-timing clock-report flat-cases || rc=1
  stage scan-xprop make -k scan-shift xprop scan-inputs scan-inputs-cases || rc=1
  stage metrics make -k metrics metrics-cases clock-tests eco-hold-cases || rc=1
  stage short-edges make -k short-edges drc-cases || rc=1
  exit $rc
) &
own_lane=$!

wait $top_lane || status=1
wait $own_lane || status=1

echo "make signoff: ended $(date -u +%FT%TZ), exit $status" >> "$TIMES"
echo
cat "$TIMES"
echo
grep -h "^SIGNOFF" "$LOGS"/*signoff.log "$LOGS"/*release.log 2> /dev/null
exit $status
