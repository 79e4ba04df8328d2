#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the bench runs (all, or those named).
set -euo pipefail
shopt -s nullglob

cd "$(dirname "$0")/.."

build_dir=build/bench
icg_model=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.0

# The runs of design.json; +period_ns is added last, as sign-off does.
all_runs=(
  "+test=workload"
  "+test=gaps"
  "+test=stream_end"
  "+test=restart"
  "+test=malformed"
  "+test=ring"
  "+test=saturation"
  "+test=park"
  "+test=reset"
  "+test=decode"
  "+test=reset +seed=2"
)

bench_files=(
  tb/sdfec_bench_pkg.sv
  tb/sdfec_ring_host.sv
  tb/sdfec_output_checker.sv
  tb/sdfec_stim_driver.sv
  tb/ocmulgee_sdfec_tb.sv
)

# Select runs by name, for example: tb/run_bench.sh workload ring
runs=()
if [ $# -eq 0 ]; then
  runs=("${all_runs[@]}")
else
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# Build
mkdir -p "$build_dir"
echo "building $build_dir/obj/ocmulgee_sdfec_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ocmulgee_sdfec_tb \
    --Mdir "$build_dir/obj" -o ocmulgee_sdfec_tb \
    -f rtl/sdfec_files.f rtl/models/*.sv -v "$icg_model" \
    "${bench_files[@]}" > "$build_dir/build.log" 2>&1; then
  tail -n 40 "$build_dir/build.log"
  echo "build failed: $build_dir/build.log"
  exit 1
fi

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log="$build_dir/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build_dir/obj/ocmulgee_sdfec_tb" $run "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # Verilator's own report lines start with '- ' and are not the bench's.
  last_line=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$last_line" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-24s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$log"
  grep -e '^FIGURE' -e '^ERROR' -e '^  expected' -e '^  actual' "$log" | head -n 8 || true
done
total_seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run time %.1f s\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
