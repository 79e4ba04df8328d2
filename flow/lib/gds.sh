#!/bin/sh
# GDS of the final DEF: the kit's cell layouts merged by KLayout
#
# The technology file is a run-time copy whose LEF paths are absolute, since
# KLayout counts them from the DEF's folder and otherwise drops the vias with
# only a warning. Macros without a layout in the kit stay empty cells
# (GDS_ALLOW_EMPTY). The block's set-up (FLOW_SETUP) names the design, the
# LEF and GDS files.
set -eu
out=$(realpath "$1")
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-/opt/eda/bin/python}
value() {
  FLOW_LIB=${FLOW_LIB:-} tclsh "$(dirname "$0")/block_value.tcl" "$FLOW_SETUP" "$1"
}
design=$(value block_top)
lefs=$(value block_lef_files)
tech_lef=${lefs%% *}
other_lefs=${lefs#* }
gds_files=$(value gds_cell_files)
allow_empty=$(value gds_allow_empty)

cp "$tech_lef" "$out/klayout_tech.lef"
# shellcheck disable=SC2086
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" \
  --lef-files "$out/klayout_tech.lef" $other_lefs \
  --reference-dir "$out"

GDS_ALLOW_EMPTY="$allow_empty" klayout -zz -rd design_name="$design" \
  -rd in_def="$out/final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file= \
  -rd out_file="$out/final.gds" \
  -rd tech_file="$out/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"

# Dates out, so that equal layouts give equal bytes
"$python" "$(dirname "$0")/gds_no_timestamps.py" "$out/final.gds"
