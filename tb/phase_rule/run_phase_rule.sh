#!/usr/bin/env bash
# Phase-rule test: the sign-off bench on the phase-rule case that
# gen_phase_rule_case.py writes from the reference model (blocks pending for the
# phase rule at two phases; the rule reads the newest pending block's phase).
# Usage: tb/phase_rule/run_phase_rule.sh [--any-pending] [--build DIR] VERSION FILE_LIST
# VERSION is the model's release (1.0, 1.1 or 1.3) and FILE_LIST an RTL file list of
# that release; the bench and macro models are taken from beside it (../tb, models).
# --any-pending expects the other reading of the rule: a broken input, which fails.
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--any-pending] [--build DIR] VERSION FILE_LIST" >&2
  exit 2
}

any_pending=
build_dir=
args=()
while [ $# -gt 0 ]; do
  case "$1" in
    --any-pending) any_pending=--any-pending; shift ;;
    --build) [ $# -ge 2 ] || usage; build_dir=$2; shift 2 ;;
    -*) usage ;;
    *) args+=("$1"); shift ;;
  esac
done
[ "${#args[@]}" -eq 2 ] || usage
version=${args[0]}
file_list=${args[1]}
[ -n "$build_dir" ] || build_dir=build/phase_rule/v$version

icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build_limit_s=${PHASE_RULE_BUILD_LIMIT_S:-900}
run_limit_s=${PHASE_RULE_RUN_LIMIT_S:-300}

fail() {
  echo "ERROR $*"
  echo "PHASE RULE FAIL"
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
[ -s "$icg_model" ] || fail "cell library $icg_model missing"
while read -r line || [ -n "$line" ]; do
  [ -z "$line" ] || [ -s "$line" ] || fail "RTL file $line of $file_list missing or empty"
done < "$file_list"
for input in "${bench_files[@]}" "${macro_models[@]}"; do
  [ -s "$input" ] || fail "$input missing or empty"
done

rm -rf "$build_dir/cases" "$build_dir/phase_rule.log"
mkdir -p "$build_dir/cases"
echo "RTL    $file_list, release $version"
echo "build  $build_dir"

# shellcheck disable=SC2086
python3 tb/phase_rule/gen_phase_rule_case.py --version "$version" $any_pending "$build_dir/cases" ||
  fail "case generator failed"
for suffix in stim expect; do
  [ -s "$build_dir/cases/phase_rule.$suffix" ] || fail "phase_rule.$suffix not written"
done

start=$(date +%s)
status=0
timeout "$build_limit_s" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module ocmulgee_sdfec_tb \
  --Mdir "$build_dir/obj" -o ocmulgee_sdfec_tb \
  -f "$file_list" "${macro_models[@]}" -v "$icg_model" "${bench_files[@]}" \
  > "$build_dir/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$build_dir/build.log"
  [ "$status" -eq 124 ] && fail "build timed out after $build_limit_s s"
  fail "build failed with status $status, $build_dir/build.log"
fi
echo "build  $(($(date +%s) - start)) s"

log=$build_dir/phase_rule.log
status=0
timeout "$run_limit_s" "$build_dir/obj/ocmulgee_sdfec_tb" +test=phase_rule "+cases=$build_dir/cases" \
  +period_ns=1.0 > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "run timed out after $run_limit_s s, $log"
grep -e '^ERROR' -e '^  expected' -e '^  actual' "$log" | head -n 12 || true

# Verilator's own report lines start with '- ' and are not the bench's.
last_line=$(grep -v '^- ' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last_line" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
  fail "bench run failed (exit status $status), $log"
fi
echo "PHASE RULE PASS"
