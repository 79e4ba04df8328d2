#!/usr/bin/env bash
# Runs the ring reset test on bad cases files and on copies of the RTL in which the flop
# behind one toggle synchronizer has lost its reset, and passes only if the test fails on
# each, for the expected reason.
# Usage: tb/ring_reset/run_ring_reset_broken.sh FILE_LIST
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: $0 FILE_LIST" >&2
  exit 2
fi
file_list=$1
rtl_dir=$(dirname "$file_list")
cases=tests/cases/ring_reset/ring_reset.cases
build_dir=build/ring_reset_broken/$(echo "$rtl_dir" | tr '/' '_')

for input in "$file_list" "$cases"; do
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

# Runs the test on one case. The case is caught when the test exits non-zero and its
# log holds a line matching the expected pattern.
# $1: case name, $2: expected pattern, $3: file list, $4: cases file
ring_reset_fails() {
  local name=$1
  local expected=$2
  local log=$build_dir/$name.log
  local status=0
  tb/ring_reset/run_ring_reset.sh --build "$build_dir/$name" --cases "$4" "$3" > "$log" 2>&1 || status=$?
  echo "$name: runs failed: $(awk '/^run .* FAIL$/ { printf "%s ", $2 }' "$build_dir/$name/run.log" 2> /dev/null)"
  grep -e '^ERROR' "$log" | head -n 3 | sed 's/^/  /'
  if [ "$status" -eq 0 ]; then
    echo "$name: the test passed, $log"
    return 1
  fi
  if ! grep -q -E -e "$expected" "$log"; then
    echo "$name: the test failed (status $status) without a line matching '$expected', $log"
    return 1
  fi
  return 0
}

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

# A cases file with one field of one run line replaced.
# $1: case name, $2: run, $3: field number (awk), $4: new value
cases_case() {
  local bad=$build_dir/$1.cases
  local result=1
  awk -v run="$2" -v field="$3" -v value="$4" \
    '$1 == "U" && $2 == run { $field = value } { print }' "$cases" > "$bad"
  if [ "$(diff "$cases" "$bad" | grep -c '^<')" -ne 1 ]; then
    echo "ERROR $1: the edit did not change exactly one line of $cases"
  else
    ring_reset_fails "$1" "$5" "$file_list" "$bad" && result=0
  fi
  record "$1" "$result"
}

# A copy of the RTL folder with one line of one file removed, and its file list.
# $1: case name, $2: file, $3: line removed, $4: expected pattern
rtl_case() {
  local copy=$build_dir/$1/rtl
  local result=1
  mkdir -p "$build_dir/$1"
  cp -r "$rtl_dir" "$copy"
  grep -v -x -F -e "$3" "$rtl_dir/$2" > "$copy/$2"
  sed -e "s|^$rtl_dir/|$copy/|" "$file_list" > "$copy/sdfec_files.f"
  if [ "$(diff "$rtl_dir/$2" "$copy/$2" | grep -c '^<')" -ne 1 ]; then
    echo "ERROR $1: '$3' is not exactly one line of $2"
  else
    ring_reset_fails "$1" "$4" "$copy/sdfec_files.f" "$cases" && result=0
  fi
  record "$1" "$result"
}

# Run 3 is the first whose reset comes after the core loads the write. A rule that put
# the load one cycle later would expect the configuration from before it, which run 2's
# final read gives in its bits 16:0.
run2_final=$(awk '$1 == "U" && $2 == 2 { print $13 }' "$cases")
cases_case side_one_cycle_late 3 7 "$(printf '%05x' $((16#${run2_final:-0} & 0x1ffff)))" \
  "^ERROR run 3, .*configuration in force before the reset is"

# One expected frame changed: bit 0 of alpha_row in run 30's final read
final_reply=$(awk '$1 == "U" && $2 == 30 { print $13 }' "$cases")
cases_case final_reply_changed 30 13 "$(printf '%08x' $((16#${final_reply:-0} ^ 1)))" \
  "^ERROR run 30, .*final read reply is"

# The flop behind the core's request synchronizer keeps its value through the reset.
# The post-reset updates leave the request at 1, and the next cut update toggles it to 0.
# A reset before the core has seen that change leaves the flop at 1, so the core sees a
# change after the reset and sends an acknowledge that loads SR unasked.
rtl_case request_seen_no_reset sdfec_ring_core.sv "      request_seen_q <= 1'b0;" \
  "^ERROR run [0-9]+, .*first frame out after the reset is"

# The same on the ring side, behind the acknowledge synchronizer
rtl_case acknowledge_seen_no_reset sdfec_ring.sv "      acknowledge_seen_q <= 1'b0;" \
  "^ERROR run [0-9]+, .*first frame out after the reset is"

# No cases file
result=0
ring_reset_fails missing_cases_file "^ERROR cases file .* missing" "$file_list" \
  "$build_dir/no_such_file.cases" || result=1
record missing_cases_file "$result"

echo "broken inputs: $caught caught, $missed not caught"
if [ "$missed" -ne 0 ] || [ "$caught" -ne 5 ]; then
  echo "BROKEN INPUTS NOT ALL CAUGHT"
  exit 1
fi
echo "BROKEN INPUTS ALL CAUGHT"
