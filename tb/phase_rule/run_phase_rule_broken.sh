#!/usr/bin/env bash
# Runs the phase-rule test on a broken input and passes only if it fails for the
# expected reason: the case's expected status written under the other reading of
# the rule (bad_phase at a phase other than that of any pending block). The bench
# must then fail on one ring read alone, that of the part with the in_sob in n + 5,
# expecting bad_phase (status 3f) where the design sets none (3b).
# Usage: tb/phase_rule/run_phase_rule_broken.sh VERSION FILE_LIST
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: $0 VERSION FILE_LIST" >&2
  exit 2
fi
build_dir=build/phase_rule_broken
rm -rf "$build_dir"
mkdir -p "$build_dir"

out=$build_dir/test.out
bash tb/phase_rule/run_phase_rule.sh --any-pending --build "$build_dir" "$1" "$2" > "$out" 2>&1
status=$?
cat "$out"
echo ""

missed() {
  echo "any-pending reading: NOT CAUGHT ($*)"
  echo "BROKEN INPUT NOT CAUGHT"
  exit 1
}
[ "$status" -ne 0 ] || missed "the test passed"
grep -q '^PHASE RULE FAIL$' "$out" || missed "no PHASE RULE FAIL line"
grep -q '^ERROR bench run failed' "$out" || missed "the test failed before the bench ran"
log=$build_dir/phase_rule.log
frames=$(grep -c '^ERROR ring frame' "$log")
[ "$frames" -eq 1 ] || missed "$frames ring frames differ, 1 expected"
grep -A2 '^ERROR ring frame' "$log" | grep -q '^  expected 3f' || missed "the differing frame does not expect status 3f"
grep -A2 '^ERROR ring frame' "$log" | grep -q '^  actual   3b' || missed "the differing frame does not read status 3b"
echo "any-pending reading: caught"
echo "BROKEN INPUT CAUGHT"
