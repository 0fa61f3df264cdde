#!/bin/sh
# ============================================================================
# run_smoke.sh : build and run the top-level smoke test in Icarus
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Package first, then every RTL file of the block
sources="$root/rtl/port/crc32_pkg.sv"
for file in "$root"/rtl/common/*.sv "$root"/rtl/port/*.sv "$root"/rtl/top/*.sv; do
  case "$file" in
    */crc32_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

for file in "$root/rtl/top/log_port.sv" "$root/models/fakeram_256x128.v" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "SMOKE FAIL: missing $file"
    exit 1
  fi
done

case "${SIMULATOR:-icarus}" in
  icarus)
    iverilog -g2012 -o "$build/smoke.vvp" -s sarod_ckpt_smoke \
      $sources "$root/models/fakeram_256x128.v" "$cells" \
      "$root/tests/top/sarod_ckpt_smoke.sv"
    vvp -n "$build/smoke.vvp" | tee "$build/smoke.log"
    ;;
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/smoke_obj" --top-module sarod_ckpt_smoke -o smoke \
      $sources "$root/models/fakeram_256x128.v" "$cells" \
      "$root/tests/top/sarod_ckpt_smoke.sv"
    "$build/smoke_obj/smoke" | tee "$build/smoke.log"
    ;;
  *)
    echo "SMOKE FAIL: unknown simulator $SIMULATOR"
    exit 1
    ;;
esac

grep -q '^SMOKE PASS' "$build/smoke.log"
