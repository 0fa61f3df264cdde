#!/usr/bin/env bash
# ============================================================================
# bench.sh : build the top-level testbench and run every bench run
# ============================================================================
# tests/bench.sh [--header] [run-name ...]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-$root/build/tb}
jobs=${BENCH_JOBS:-4}
period=${PERIOD_NS:-0.888}
cell_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Runs and their plusargs
# ----------------------------------------------------------------------------

runs=(
  "workload    +test=workload +seed=1"
  "resets      +test=resets +seed=1"
  "reset_min1  +test=reset_min +seed=1"
  "reset_min2  +test=reset_min +seed=2"
  "review      +test=review +seed=1"
  "abort       +test=abort +seed=1"
  "errors      +test=errors +seed=1"
  "fabric1     +test=fabric +seed=1"
  "fabric2     +test=fabric +seed=2"
  "axi         +test=axi +seed=1"
  "drain       +test=drain +seed=1"
  "edges       +test=edges +seed=1"
)

header=0
selected=()
for arg in "$@"; do
  case $arg in
    --header) header=1 ;;
    *) selected+=("$arg") ;;
  esac
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# The bench files come first, so their timescale also covers RTL files
# that have none
files=(model/ckpt_pkg.sv model/ckpt_model.sv tb/sarod_ckpt_tb.sv)

if [ $header -eq 1 ]; then
  objdir=$build/header
  mkdir -p "$objdir"
  sed -n '1,/^);/p' rtl/top/sarod_ckpt.sv > "$objdir/sarod_ckpt_header.sv"
  printf '\nendmodule\n' >> "$objdir/sarod_ckpt_header.sv"
  files+=("$objdir/sarod_ckpt_header.sv")
elif [ -f design.json ]; then
  objdir=$build/design
  mapfile -t rtl < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = {"model/ckpt_pkg.sv", "model/ckpt_model.sv", "tb/sarod_ckpt_tb.sv"}
entry = design.get("rtl", design)
names = entry.get("files", []) if isinstance(entry, dict) else entry
for name in names:
    if name not in bench and not name.endswith("SEQ_RVT_TT_220101.v"):
        print(name)
EOF
)
  if [ ${#rtl[@]} -eq 0 ]; then
    echo "bench: design.json lists no RTL files" >&2
    exit 1
  fi
  files+=("${rtl[@]}")
  mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json")).get("macros", [])))')
  # No model for the partition
  for macro in "${macros[@]}"; do
    if printf '%s\n' "${rtl[@]}" | grep -q "/$macro\.sv$"; then
      continue
    fi
    files+=("models/$macro.v")
  done
  files+=("$cell_lib")
else
  objdir=$build/design
  files+=(rtl/common/*.sv)
  files+=($(ls rtl/port/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null))
  for name in rtl/port/*.sv rtl/top/*.sv; do
    case $name in *_pkg.sv) ;; *) files+=("$name") ;; esac
  done
  files+=(models/fakeram_256x128.v "$cell_lib")
fi

for name in "${files[@]}"; do
  if [ ! -f "$name" ]; then
    echo "bench: missing file $name" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$objdir"
echo "bench: building in $objdir"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-SPECIFYIGN --output-split 20000 --output-split-cfuncs 2000 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module sarod_ckpt_tb -Mdir "$objdir" -o vbench "${files[@]}" \
      > "$objdir/build.log" 2>&1; then
  tail -40 "$objdir/build.log"
  echo "bench: build failed"
  exit 1
fi
grep -c '^%Warning' "$objdir/build.log" | sed 's/^/bench: build warnings: /'

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total=0
start_all=$(date +%s.%N)
for line in "${runs[@]}"; do
  read -r name args <<< "$line"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  total=$((total + 1))
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$objdir/vbench" $args +verilator+quiet +period_ns=$period > "$objdir/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$objdir/$name.log" | tail -1)
  figure=$(grep '^FIGURE' "$objdir/$name.log" | tr '\n' ' ')
  printf 'bench: %-11s %6.2f s  %s %s\n' "$name" "$seconds" "$last" "$figure"
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
seconds=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'bench: %d runs, %d failed, %.1f s\n' "$total" "$failed" "$seconds"
[ $failed -eq 0 ]
