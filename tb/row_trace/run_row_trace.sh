#!/usr/bin/env bash
# Row-write test: the sign-off bench of release 1.3 with a row-write trace bound into the
# stream control (sdfec_row_trace.sv), its twelve runs, and check_row_trace.py, which holds
# every row write to the bank schedule of the model's blocks.
# Usage: tb/row_trace/run_row_trace.sh [--cases DIR] [--build DIR] FILE_LIST
# FILE_LIST is an RTL file list of release 1.3 (build/r13/src/rtl/sdfec_files.f); the
# bench and macro models are taken from beside it (../tb, models).
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--cases DIR] [--build DIR] FILE_LIST" >&2
  exit 2
}

cases=tests/cases/v1_3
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
if [ -z "$build_dir" ]; then
  build_dir=build/row_trace/$(dirname "$file_list" | tr '/' '_')
fi

icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build_limit_s=${ROW_TRACE_BUILD_LIMIT_S:-900}
run_limit_s=${ROW_TRACE_RUN_LIMIT_S:-300}

# The runs of release 1.3's design file, in its order
runs=(
  "+test=workload"
  "+test=gaps"
  "+test=stream_end"
  "+test=restart"
  "+test=malformed"
  "+test=ring"
  "+test=saturation"
  "+test=park"
  "+test=reset"
  "+test=decode"
  "+test=reset +seed=2"
  "+test=keep_whole"
)

fail() {
  echo "ERROR $*"
  echo "ROW TRACE FAIL"
  exit 1
}

for tool in verilator timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rtl_dir=$(dirname "$file_list")
tb_dir=$(dirname "$rtl_dir")/tb
bench_files=("$tb_dir/sdfec_bench_pkg.sv" "$tb_dir/sdfec_ring_host.sv" "$tb_dir/sdfec_output_checker.sv"
             "$tb_dir/sdfec_stim_driver.sv" "$tb_dir/ocmulgee_sdfec_tb.sv")
macro_models=("$rtl_dir/models/fakeram_256x128.sv" "$rtl_dir/models/fakeregfile_64x64.sv")
[ -s "$file_list" ] || fail "file list $file_list missing or empty"
[ -d "$cases" ] || fail "cases folder $cases missing"
[ -s "$icg_model" ] || fail "cell library $icg_model missing"
while read -r line || [ -n "$line" ]; do
  [ -z "$line" ] || [ -s "$line" ] || fail "RTL file $line of $file_list missing or empty"
done < "$file_list"
for input in "${bench_files[@]}" "${macro_models[@]}" tb/row_trace/sdfec_row_trace.sv; do
  [ -s "$input" ] || fail "$input missing or empty"
done

rm -rf "$build_dir/runs"
mkdir -p "$build_dir/runs"
echo "RTL    $file_list"
echo "cases  $cases"
echo "build  $build_dir"

start=$(date +%s)
status=0
timeout "$build_limit_s" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module ocmulgee_sdfec_tb \
  --Mdir "$build_dir/obj" -o ocmulgee_sdfec_tb \
  -f "$file_list" "${macro_models[@]}" -v "$icg_model" "${bench_files[@]}" tb/row_trace/sdfec_row_trace.sv \
  > "$build_dir/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$build_dir/build.log"
  [ "$status" -eq 124 ] && fail "build timed out after $build_limit_s s"
  fail "build failed with status $status, $build_dir/build.log"
fi
echo "build  $(($(date +%s) - start)) s"

# Each run's log is named after its plusargs, as sign-off names its runs
logs=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g' -e 's/^test=//')
  log=$build_dir/runs/$name.log
  status=0
  # shellcheck disable=SC2086
  timeout "$run_limit_s" "$build_dir/obj/ocmulgee_sdfec_tb" $run "+cases=$cases" +period_ns=1.0 \
    > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || echo "run $name: exit status $status"
  [ "$status" -ne 124 ] || echo "ERROR run $name timed out after $run_limit_s s"
  logs+=(--log "$log")
done

python3 tb/row_trace/check_row_trace.py --cases "$cases" "${logs[@]}"
