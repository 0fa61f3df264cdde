#!/usr/bin/env bash
# ============================================================================
# bench_cases.sh : top-level bench on clean and faulty RTL copies
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${BENCH_CASES_WORK:-$root/build/top/bench_cases}
cases=$root/tests/cases
cell_lib=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.888

for tool in verilator patch python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH CASES FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$cell_lib" ]; then
  echo "BENCH CASES FAIL: missing $cell_lib"
  exit 1
fi

# RTL files of design.json, and a model for each macro without RTL
mapfile -t rtl < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = set(design.get("bench", {}).get("files", []))
for name in design["files"]:
    if name not in bench and not name.endswith("SEQ_RVT_TT_220101.v"):
        print(name)
EOF
)
if [ ${#rtl[@]} -eq 0 ]; then
  echo "BENCH CASES FAIL: design.json lists no RTL files"
  exit 1
fi
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json")).get("macros", [])))')
models=()
for macro in "${macros[@]}"; do
  if ! printf '%s\n' "${rtl[@]}" | grep -q "/$macro\.sv$"; then
    models+=("models/$macro.v")
  fi
done

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# build BENCH TREE: the bench on the RTL under TREE/rtl, in work/BENCH
build() {
  local bench=$1 tree=$2 file
  local files=(model/ckpt_pkg.sv model/ckpt_model.sv tb/sarod_ckpt_tb.sv)
  for file in "${rtl[@]}"; do
    files+=("$tree/$file")
  done
  files+=("${models[@]}" "$cell_lib")
  rm -rf "$work/$bench"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --output-split 20000 --output-split-cfuncs 2000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module sarod_ckpt_tb -Mdir "$work/$bench" -o vbench "${files[@]}" > "$work/$bench.build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run NAME EXPECTED PLUSARGS [CASE]: EXPECTED is PASS or FAIL. CASE names
# tests/cases/CASE.patch, which is applied to a copy of rtl/ so that the RTL
# itself is never changed. Each tree is built once.
failed=0
declare -A built
run() {
  local name=$1 expected=$2 args=$3 case=${4:-} tree=$root bench=clean got last
  if [ -n "$case" ]; then
    bench=$case
    tree=$work/$case.tree
  fi
  if [ -z "${built[$bench]:-}" ]; then
    if [ -n "$case" ]; then
      if [ ! -f "$cases/$case.patch" ]; then
        echo "FAIL $name: missing $cases/$case.patch"
        failed=1
        return
      fi
      rm -rf "$tree"
      mkdir -p "$tree"
      cp -R -L "$root/rtl" "$tree/"
      if ! patch -s -t -N -d "$tree" -p1 < "$cases/$case.patch"; then
        echo "FAIL $name: $case.patch does not apply"
        failed=1
        return
      fi
    fi
    if ! build "$bench" "$tree"; then
      tail -20 "$work/$bench.build.log"
      echo "FAIL $name: build"
      failed=1
      return
    fi
    built[$bench]=1
  fi

  # shellcheck disable=SC2086
  "$work/$bench/vbench" $args +verilator+quiet +period_ns=$period > "$work/$name.log" 2>&1
  last=$(grep -v '^\s*$' "$work/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    got=PASS
  elif grep -q "^BENCH FAIL" "$work/$name.log"; then
    got=FAIL
  else
    got=none
  fi
  grep -m 1 "^BENCH FAIL" "$work/$name.log" | sed "s/^/$name /"
  if [ "$got" = "$expected" ]; then
    echo "PASS $name: $got as expected"
  else
    echo "FAIL $name: $got, expected $expected"
    failed=1
  fi
}

run edges                    PASS "+test=edges +seed=1"
run edges_log_epoch_previous FAIL "+test=edges +seed=1" log_epoch_previous

exit $failed
