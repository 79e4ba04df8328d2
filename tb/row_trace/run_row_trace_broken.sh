#!/usr/bin/env bash
# Runs the row-write test on broken inputs and passes only if it fails on each, for the
# expected reason:
# - two copies of the release 1.3 RTL, each without one of the two masks that keep a
#   dropped block's row write from the banks (the request's issue, and its go at the
#   bank); the sign-off bench passes on both, since the write lands in a slot that the
#   next block writes again before any read;
# - a copy in which the tail does not step back onto a dropped block's slot, so that the
#   next block takes another slot;
# - logs of the good RTL's runs with one row write taken out, with one row write added,
#   and with the trace's line count cut off.
# Usage: tb/row_trace/run_row_trace_broken.sh FILE_LIST
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: $0 FILE_LIST" >&2
  exit 2
fi
file_list=$1
src_dir=$(dirname "$(dirname "$file_list")")
cases=tests/cases/v1_3
build_dir=build/row_trace_broken
ctrl=rtl/sdfec_stream_ctrl.sv

for input in "$file_list" "$src_dir/$ctrl" "$cases/keep_whole.stim"; do
  if [ ! -s "$input" ]; then
    echo "ERROR $input missing or empty"
    echo "BROKEN INPUTS NOT ALL CAUGHT"
    exit 1
  fi
done
rm -rf "$build_dir"
mkdir -p "$build_dir"

caught=0
missed=0

# $1: case name, $2: 0 when caught
record() {
  if [ "$2" -eq 0 ]; then
    caught=$((caught + 1))
    echo "$1: caught"
  else
    missed=$((missed + 1))
    echo "$1: NOT CAUGHT"
  fi
  echo ""
}

# $1: log, $2: status, $3: expected pattern; 0 when the test failed for that reason
failed_for() {
  grep -e '^ERROR' "$1" | head -n 3 | sed 's/^/  /'
  if [ "$2" -eq 0 ]; then
    echo "  the test passed, $1"
    return 1
  fi
  if ! grep -q -E -e "$3" "$1"; then
    echo "  the test failed (status $2) without a line matching '$3', $1"
    return 1
  fi
  return 0
}

# A copy of the sources with one line of the stream control replaced.
# $1: case name, $2: the line as it stands, $3: its replacement
# $4: expected pattern (default: a row write where no block may write)
rtl_case() {
  local expected=${4:-where no block may write}
  local copy=$build_dir/$1/src
  local log=$build_dir/$1.log
  local status=0
  local result=1
  mkdir -p "$copy"
  cp -R "$src_dir/rtl" "$src_dir/tb" "$copy/"
  sed -e "s|^$src_dir/rtl/|$copy/rtl/|" "$file_list" > "$copy/rtl/sdfec_files.f"
  if [ "$(grep -c -F -x -e "$2" "$copy/$ctrl")" -ne 1 ]; then
    echo "ERROR $1: the line to replace is not in $ctrl once"
  else
    awk -v old="$2" -v new="$3" '$0 == old { $0 = new } { print }' "$src_dir/$ctrl" > "$copy/$ctrl"
    if [ "$(diff "$src_dir/$ctrl" "$copy/$ctrl" | grep -c '^<')" -ne 1 ]; then
      echo "ERROR $1: the edit did not change exactly one line"
    else
      tb/row_trace/run_row_trace.sh --build "$build_dir/$1/build" "$copy/rtl/sdfec_files.f" > "$log" 2>&1 || status=$?
      failed_for "$log" "$status" "$expected" && result=0
    fi
  fi
  record "$1" "$result"
}

rtl_case row_go_without_drop_mask \
  "  assign row_drop     = drop & (row_address_q[7:5] == newest[2:0]);" \
  "  assign row_drop     = 1'b0;"
rtl_case row_issue_without_drop_mask \
  "      row_request_q    <= row_write_active & ~cancel & ~(drop & (row_write_block == newest));" \
  "      row_request_q    <= row_write_active & ~cancel;"
rtl_case tail_not_back \
  "        tail_q <= newest;" \
  "        tail_q <= tail_q;" \
  "dropped in cycle [0-9]+, wrote slot"

# Logs of the good RTL, edited. $1: case name, $2: awk program, $3: expected pattern
good=$build_dir/good
status=0
tb/row_trace/run_row_trace.sh --build "$good" "$file_list" > "$build_dir/good.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "ERROR the row-write test fails on the sources themselves, $build_dir/good.log"
  missed=$((missed + 1))
fi
log_case() {
  local bad=$build_dir/$1/keep_whole.log
  local out=$build_dir/$1.log
  local status=0
  local result=1
  mkdir -p "$build_dir/$1"
  awk "$2" "$good/runs/keep_whole.log" > "$bad"
  if cmp -s "$good/runs/keep_whole.log" "$bad"; then
    echo "ERROR $1: the edit changed nothing"
  else
    python3 tb/row_trace/check_row_trace.py --cases "$cases" --log "$bad" > "$out" 2>&1 || status=$?
    failed_for "$out" "$status" "$3" && result=0
  fi
  record "$1" "$result"
}

log_case write_taken_out '/^ROWWRITE [0-9]/ && !done { done = 1; next } { print }' "no row write"
log_case write_added '/^ROWWRITE lines/ { print "ROWWRITE 3 0 00" } { print }' "where no block may write"
log_case count_cut_off '!/^ROWWRITE lines/ { print }' "no ROWWRITE line count"

echo "broken inputs caught: $caught, not caught: $missed"
if [ "$missed" -ne 0 ] || [ "$caught" -ne 6 ]; then
  echo "BROKEN INPUTS NOT ALL CAUGHT"
  exit 1
fi
echo "BROKEN INPUTS ALL CAUGHT"
