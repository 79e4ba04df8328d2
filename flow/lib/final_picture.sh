#!/bin/sh
# Picture of the routed layout, from the final GDS
set -eu
out=$1
klayout -zz -r "$(dirname "$0")/routed_image.py" -rd gds="$out/final.gds" \
  -rd lyp="$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp" -rd png="$out/reports/8_final.png"
test -s "$out/reports/8_final.png"
