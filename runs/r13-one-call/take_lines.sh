#!/bin/bash
# Copies the stage lines, sign-off lines and GDS checks of run r13-one-call from its make log.
# Usage: runs/r13-one-call/take_lines.sh MAKE_LOG
# MAKE_LOG is the log of the run's one make call (make r13-signoff-release). Fails when the
# log or an expected line is missing.
set -euo pipefail
log=$1
out=$(dirname "$0")
test -s "$log" || { echo "take_lines: $log missing or empty" >&2; exit 1; }
grep -q "^SIGNOFF " "$log" || { echo "take_lines: $log has no SIGNOFF line" >&2; exit 1; }
{
  echo "# Run r13-one-call: sign-off lines of make r13-signoff-release (signoff run signoff/ocmulgee_sdfec_r13.toml --release), taken by runs/r13-one-call/take_lines.sh from the run's log"
  echo "# The line of the lock check, not applicable in a clone that holds no locked limits beside it, is left out."
  grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:) " "$log" | grep -v "^N/A   lock "
} > "$out/r13-one-call_signoff_lines.txt"
{
  echo "# Run r13-one-call: every line of the make log that names a layout stage, an idle-power result, a hand-off step, a source copy or a check's verdict, taken by runs/r13-one-call/take_lines.sh"
  echo "# (a layout stage that ran would print 'flow: STAGE' or 'lp: STAGE')"
  grep -E "^(flow|lp|eco1|r13): |^idle-power: |^idle-power-selftest: PASS|^handoff |^handoff-gds-check: |^handoff-check: |^handoff-check-selftest: PASS|^SCAN FLUSH|^BROKEN INPUTS|^power breakdown" "$log"
} > "$out/r13-one-call_steps.txt"
grep -q "equals the layout of" "$out/r13-one-call_steps.txt" \
  || { echo "take_lines: no GDS check that passed" >&2; exit 1; }
echo "take_lines: wrote $out/r13-one-call_signoff_lines.txt and r13-one-call_steps.txt"
