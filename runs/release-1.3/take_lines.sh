#!/bin/bash
# Copies the sign-off lines and GDS checks of run release-1.3 from its logs.
# Usage: runs/release-1.3/take_lines.sh LOG_FOLDER
# LOG_FOLDER holds the run's make and sign-off logs (B_checks.log, the checks after the layout, and
# C_release.log). Fails when a log or an expected line is missing.
set -euo pipefail
L=$1
out=$(dirname "$0")
for f in B_checks.log C_release.log; do
  test -s "$L/$f" || { echo "take_lines: $L/$f missing or empty" >&2; exit 1; }
done
grep -q "^SIGNOFF " "$L/C_release.log" || { echo "take_lines: C_release.log has no SIGNOFF line" >&2; exit 1; }
{
  echo "# Run release-1.3: sign-off lines of make r13-signoff-release (signoff run signoff/ocmulgee_sdfec_r13.toml --release), taken by runs/release-1.3/take_lines.sh from the run's log"
  echo "# The line of the lock check, not applicable in a clone that holds no locked limits beside it, is left out."
  grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:) " "$L/C_release.log" | grep -v "^N/A   lock "
} > "$out/release-1.3_signoff_lines.txt"
{
  echo "# Run release-1.3: GDS check, hand-off check and scan flush lines, taken by runs/release-1.3/take_lines.sh from the run's make logs"
  for f in B_checks.log C_release.log; do
    echo "## $f"
    grep -E "^handoff-gds-check: |^handoff-check: |^SCAN FLUSH|^BROKEN INPUTS|^chains [0-9]" "$L/$f" || true
    echo
  done
} > "$out/release-1.3_gds_checks.txt"
grep -q "equals the layout of" "$out/release-1.3_gds_checks.txt" \
  || { echo "take_lines: no GDS check that passed" >&2; exit 1; }
echo "take_lines: wrote $out/release-1.3_signoff_lines.txt and release-1.3_gds_checks.txt"
