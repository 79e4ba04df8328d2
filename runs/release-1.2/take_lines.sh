#!/bin/bash
# Copies the sign-off lines and GDS checks of run release-1.2 from its logs.
# Usage: runs/release-1.2/take_lines.sh LOG_FOLDER
# LOG_FOLDER holds the make and sign-off logs of the run (A*.log, B*.log,
# C*.log and C2_git_*.txt). Fails when a log or an expected line is missing.
set -euo pipefail
L=$1
out=$(dirname "$0")
lines() {  # $1: log, $2: title
  test -s "$L/$1" || { echo "take_lines: $L/$1 missing or empty" >&2; exit 1; }
  grep -q "^SIGNOFF " "$L/$1" || { echo "take_lines: $1 has no SIGNOFF line" >&2; exit 1; }
  echo "## $2 ($1)"
  grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:) " "$L/$1"
  echo
}
{
  echo "# Run release-1.2: sign-off lines of each run, taken by runs/release-1.2/take_lines.sh from the run's logs"
  lines B4_signoff10.log "1.0: make signoff"
  lines B7_signoff11.log "1.1: signoff run signoff/ocmulgee_sdfec_eco1.toml"
  lines A5_lp_signoff.log "1.2: make lp-signoff"
  lines A6_lp_signoff_release.log "1.2: signoff run signoff/ocmulgee_sdfec_lp.toml --release --out build/signoff-lp-release"
  lines C1_lp_record.log "1.2: signoff run signoff/ocmulgee_sdfec_lp.toml --record --out build/signoff-lp-record"
} > "$out/release-1.2_signoff_lines.txt"
{
  echo "# Run release-1.2: GDS checks and scan flush lines, taken by runs/release-1.2/take_lines.sh from the run's make logs"
  for f in B4_signoff10.log B6_eco1_post.log A4b_lp_reports.log A4_lp_post.log; do
    test -s "$L/$f" || { echo "take_lines: $L/$f missing or empty" >&2; exit 1; }
    echo "## $f"
    grep -E "^handoff-gds-check: |^SCAN FLUSH|^BROKEN INPUTS|^chains [0-9]" "$L/$f" || true
    echo
  done
} > "$out/release-1.2_gds_checks.txt"
grep -c "equals the layout of" "$out/release-1.2_gds_checks.txt" | grep -qx 3 \
  || { echo "take_lines: not three GDS checks that passed" >&2; exit 1; }
{
  echo "# Run release-1.2: tracked files that the --record run changed in the clone, taken by runs/release-1.2/take_lines.sh (git status --short, then git diff)"
  cat "$L/C2_git_status.txt" "$L/C2_git_diff.txt"
} > "$out/release-1.2_record_diff.txt"
echo "take_lines: wrote $out/release-1.2_signoff_lines.txt, release-1.2_gds_checks.txt, release-1.2_record_diff.txt"
