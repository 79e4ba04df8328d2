#!/usr/bin/env bash
# Unit bench of sdfec_engine at NLRP 3, 4 and 5 against the model's vectors.
set -u

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="$root/build/unit_engine"
mkdir -p "$build"
cd "$root" || exit 1

sources=(
  rtl/sdfec_gf_pkg.sv
  rtl/sdfec_selection_pkg.sv
  rtl/sdfec_engine.sv
  rtl/sdfec_reliability.sv
  rtl/sdfec_lrp_sort.sv
  rtl/sdfec_lrp_merge.sv
  rtl/sdfec_lrp_select.sv
  rtl/sdfec_syndrome.sv
  rtl/sdfec_test_pattern.sv
  rtl/sdfec_hard_decoder.sv
  rtl/sdfec_inflight.sv
  rtl/sdfec_regfile.sv
  rtl/sdfec_selection.sv
  rtl/sdfec_candidate_list.sv
  rtl/sdfec_membership.sv
  rtl/sdfec_position_decode.sv
  rtl/sdfec_first_competitor.sv
  rtl/sdfec_extrinsic_lane.sv
  rtl/models/fakeregfile_64x64.sv
  tb/unit/sdfec_engine_tb.sv
)

failed=0

# committed vectors must match what the model gives now
if python3 model/gen_engine_vectors.py --out "$build" > "$build/generate.log" 2>&1; then
  for nlrp in 3 4 5; do
    if ! cmp -s "$build/unit_engine_nlrp$nlrp.vec" "tests/cases/unit_engine_nlrp$nlrp.vec"; then
      echo "tests/cases/unit_engine_nlrp$nlrp.vec differs from the model's output: run model/gen_engine_vectors.py"
      failed=1
    fi
  done
else
  echo "vector generator failed, see $build/generate.log"
  failed=1
fi

for nlrp in 3 4 5; do
  object="$build/nlrp$nlrp"
  log="$build/nlrp$nlrp.log"

  # build
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      -GNLRP="$nlrp" --top-module sdfec_engine_tb -Mdir "$object" \
      "${sources[@]}" > "$build/build_nlrp$nlrp.log" 2>&1; then
    echo "NLRP $nlrp: build failed, see $build/build_nlrp$nlrp.log"
    failed=1
    continue
  fi

  # run, with a wall-clock watchdog beside the bench's own
  timeout 300 "$object/Vsdfec_engine_tb" +vectors="tests/cases/unit_engine_nlrp$nlrp.vec" > "$log" 2>&1
  status=$?
  grep -v '^- ' "$log" | tail -n 4 | sed "s/^/NLRP $nlrp: /"
  if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "NLRP $nlrp: failed (exit $status), see $log"
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
