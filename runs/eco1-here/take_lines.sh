#!/bin/bash
# Copies the sign-off lines and the flow's ECO figures of run eco1-here (make eco1 on this
# machine's 1.0 layout, then signoff run signoff/ocmulgee_sdfec_eco1.toml --out
# build/signoff-eco1-here) from its sign-off log and the build folder.
# Usage: runs/eco1-here/take_lines.sh SIGNOFF_LOG BUILD_FOLDER
set -euo pipefail
log=$1
build=$2
out=$(dirname "$0")
test -s "$log" || { echo "take_lines: $log missing or empty" >&2; exit 1; }
grep -q "^SIGNOFF " "$log" || { echo "take_lines: $log has no SIGNOFF line" >&2; exit 1; }
for f in "$build/eco1/flow/eco1/eco1_edit_report.txt" "$build/eco1/flow/eco/eco_report.txt"; do
  test -s "$f" || { echo "take_lines: $f missing or empty" >&2; exit 1; }
done
{
  echo "# Run eco1-here: sign-off lines of signoff run signoff/ocmulgee_sdfec_eco1.toml on make eco1's 1.1 layout, taken by runs/eco1-here/take_lines.sh"
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|figures:) |^        error " "$log"
  echo
  echo "# the edit's report (eco1/eco1_edit_report.txt), last lines"
  tail -n 6 "$build/eco1/flow/eco1/eco1_edit_report.txt"
  echo
  echo "# the ECO stage's report (eco/eco_report.txt), figures"
  grep -E "^(before|after) " "$build/eco1/flow/eco/eco_report.txt"
  echo
  echo "# GDS"
  (cd "$build/eco1/flow" && sha256sum final.gds)
} > "$out/eco1-here_lines.txt"
echo "take_lines: wrote $out/eco1-here_lines.txt"
