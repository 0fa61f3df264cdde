#!/bin/sh
# ============================================================================
# run.sh : build and run the sarod_port unit testbench
# ============================================================================
# Usage: [FIFO_DEPTH=n] tests/port/run.sh [seed ...]

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/port/sim"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ ! -f "$CELLS" ]; then
  echo "FAIL: kit cell model not found: $CELLS"
  exit 1
fi

mkdir -p "$BUILD"
rm -f "$BUILD/port_tb.vvp"

iverilog -g2012 -o "$BUILD/port_tb.vvp" -s port_tb -Pport_tb.FIFO_DEPTH="${FIFO_DEPTH:-12}" \
  "$ROOT/rtl/port/crc32_pkg.sv" \
  "$ROOT/rtl/common/reset_sync.sv" \
  "$ROOT/rtl/common/sync_bit.sv" \
  "$ROOT/rtl/common/clock_gate.sv" \
  "$ROOT/rtl/port/link_rx.sv" \
  "$ROOT/rtl/port/cdc_fifo.sv" \
  "$ROOT/rtl/port/crc_check.sv" \
  "$ROOT/rtl/port/marker_detect.sv" \
  "$ROOT/rtl/port/deliver_pipe.sv" \
  "$ROOT/rtl/port/send_pipe.sv" \
  "$ROOT/rtl/port/marker_insert.sv" \
  "$ROOT/rtl/port/link_tx.sv" \
  "$ROOT/rtl/port/sarod_port.sv" \
  "$ROOT/tests/port/port_tb.sv" \
  "$CELLS" 2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true

if [ ! -f "$BUILD/port_tb.vvp" ]; then
  echo "FAIL: build"
  exit 1
fi

SEEDS=${*:-"1 2"}
STATUS=0
for SEED in $SEEDS; do
  LOG="$BUILD/seed_$SEED.log"
  vvp -n "$BUILD/port_tb.vvp" +seed="$SEED" > "$LOG" 2>&1 || true
  grep -E "^(ERROR|FIGURE|PASS|FAIL)" "$LOG" || true
  if ! grep -q "^PASS" "$LOG"; then
    STATUS=1
  fi
done

if [ "$STATUS" -ne 0 ]; then
  echo "sarod_port unit test: FAIL"
else
  echo "sarod_port unit test: PASS"
fi
exit "$STATUS"
