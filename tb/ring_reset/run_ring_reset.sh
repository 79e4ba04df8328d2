#!/usr/bin/env bash
# Ring reset test: Verilator build of one RTL file list and one run over every case.
# Usage: tb/ring_reset/run_ring_reset.sh [--cases FILE] [--build DIR] FILE_LIST
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--cases FILE] [--build DIR] FILE_LIST" >&2
  exit 2
}

cases=tests/cases/ring_reset/ring_reset.cases
build_dir=
file_list=
while [ $# -gt 0 ]; do
  case "$1" in
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || usage; build_dir=$2; shift 2 ;;
    -*) usage ;;
    *) [ -z "$file_list" ] || usage; file_list=$1; shift ;;
  esac
done
[ -n "$file_list" ] || usage

# One build folder for each file list, named from its path
if [ -z "$build_dir" ]; then
  list_name=$(dirname "$file_list" | tr '/' '_')
  build_dir=build/ring_reset/$list_name
fi

icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/ring_reset/sdfec_ring_reset_tb.sv
build_limit_s=${RING_RESET_BUILD_LIMIT_S:-900}
run_limit_s=${RING_RESET_RUN_LIMIT_S:-600}

fail() {
  echo "ERROR $*"
  echo "RING RESET FAIL"
  exit 1
}

for tool in verilator timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Inputs. The macro models sit beside the file list.
[ -s "$file_list" ] || fail "file list $file_list missing or empty"
[ -s "$cases" ] || fail "cases file $cases missing or empty"
[ -s "$icg_model" ] || fail "cell library $icg_model missing"
while read -r line || [ -n "$line" ]; do
  [ -z "$line" ] || [ -s "$line" ] || fail "RTL file $line of $file_list missing or empty"
done < "$file_list"
macro_models=("$(dirname "$file_list")/models/fakeram_256x128.sv"
              "$(dirname "$file_list")/models/fakeregfile_64x64.sv")
for model in "${macro_models[@]}"; do
  [ -s "$model" ] || fail "macro model $model missing"
done

mkdir -p "$build_dir"
echo "RTL    $file_list"
echo "cases  $cases"
echo "build  $build_dir"

# Build
start=$(date +%s)
status=0
timeout "$build_limit_s" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module sdfec_ring_reset_tb \
  --Mdir "$build_dir/obj" -o sdfec_ring_reset_tb \
  -f "$file_list" "${macro_models[@]}" -v "$icg_model" "$bench" \
  > "$build_dir/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$build_dir/build.log"
  [ "$status" -eq 124 ] && fail "build timed out after $build_limit_s s"
  fail "build failed with status $status, $build_dir/build.log"
fi
echo "build  $(($(date +%s) - start)) s"

# Run
log=$build_dir/run.log
start=$(date +%s)
status=0
timeout "$run_limit_s" "$build_dir/obj/sdfec_ring_reset_tb" "+cases=$cases" > "$log" 2>&1 || status=$?
echo "run    $(($(date +%s) - start)) s, $log"
echo ""

grep -e '^cases ' -e '^ERROR' "$log" | head -n 20 || true
grep -e ' runs, reset from ' "$log" || true

# Verilator's own report lines start with '- '.
last_line=$(grep -v -e '^- ' -e '^\[' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last_line" != "RING RESET PASS" ] || grep -q -e '^ERROR' -e '%Error' "$log"; then
  [ "$status" -eq 124 ] && echo "ERROR run timed out after $run_limit_s s"
  echo "RING RESET FAIL"
  exit 1
fi
echo "RING RESET PASS"
