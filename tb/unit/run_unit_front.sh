#!/usr/bin/env bash
# Lint and unit benches of the reliability and test-pattern units at NLRP 3, 4 and 5.
set -u

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="$root/build/unit_front"
mkdir -p "$build"
cd "$root" || exit 1

reliability_sources=(
  rtl/sdfec_gf_pkg.sv
  rtl/sdfec_lrp_select.sv
  rtl/sdfec_lrp_sort.sv
  rtl/sdfec_lrp_merge.sv
  rtl/sdfec_syndrome.sv
  rtl/sdfec_reliability.sv
)

test_pattern_sources=(
  rtl/sdfec_gf_pkg.sv
  rtl/sdfec_hard_decoder.sv
  rtl/sdfec_test_pattern.sv
)

passed=0
failed=0

pass() {
  echo "pass: $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL: $1"
  failed=$((failed + 1))
}

# Committed vectors must match what the model gives now
mkdir -p "$build/vectors"
if python3 model/gen_reliability_vectors.py --out "$build/vectors" > "$build/generate.log" 2>&1; then
  for nlrp in 3 4 5; do
    for unit in reliability test_pattern; do
      name="unit_${unit}_nlrp$nlrp.vec"
      if cmp -s "$build/vectors/$name" "tests/cases/$name"; then
        pass "$name is up to date"
      else
        fail "tests/cases/$name differs from the model's output: run model/gen_reliability_vectors.py"
      fi
    done
  done
else
  fail "vector generator, see $build/generate.log"
fi

# The last line of a bench run, without Verilator's report
last_line() {
  grep -v '^- ' "$1" | tail -n 1
}

for nlrp in 3 4 5; do
  for unit in reliability test_pattern; do
    if [ "$unit" = reliability ]; then
      sources=("${reliability_sources[@]}")
    else
      sources=("${test_pattern_sources[@]}")
    fi
    object="$build/${unit}_nlrp$nlrp"

    # RTL lint, every warning counts
    if verilator --lint-only -Wall -GNLRP="$nlrp" --top-module "sdfec_$unit" "${sources[@]}" \
        > "$build/lint_${unit}_nlrp$nlrp.log" 2>&1; then
      pass "lint sdfec_$unit NLRP $nlrp"
    else
      fail "lint sdfec_$unit NLRP $nlrp, see $build/lint_${unit}_nlrp$nlrp.log"
    fi

    # Build
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wall \
        -GNLRP="$nlrp" --top-module "sdfec_${unit}_tb" -Mdir "$object" \
        "${sources[@]}" "tb/unit/sdfec_${unit}_tb.sv" > "$build/build_${unit}_nlrp$nlrp.log" 2>&1; then
      fail "build sdfec_${unit}_tb NLRP $nlrp, see $build/build_${unit}_nlrp$nlrp.log"
      continue
    fi

    # Run, with a wall-clock limit beside the bench's own watchdog
    log="$build/${unit}_nlrp$nlrp.log"
    timeout 300 "$object/Vsdfec_${unit}_tb" +vectors="tests/cases/unit_${unit}_nlrp$nlrp.vec" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ "$(last_line "$log")" = "BENCH PASS" ]; then
      pass "$(grep -v '^- ' "$log" | tail -n 2 | head -n 1)"
    else
      fail "sdfec_${unit}_tb NLRP $nlrp (exit $status), see $log"
      grep -v '^- ' "$log" | tail -n 5
    fi
  done
done

# The benches must reject a corrupted vector: one summary position, one slot metric
corrupt_reliability="$build/corrupt_reliability_nlrp4.vec"
corrupt_test_pattern="$build/corrupt_test_pattern_nlrp4.vec"
awk 'BEGIN { done = 0 } /^S/ && !done { $3 = $3 + 1; done = 1 } { print }' \
  tests/cases/unit_reliability_nlrp4.vec > "$corrupt_reliability"
awk 'BEGIN { done = 0 } /^K/ && $5 == 1 && !done { $6 = $6 + 1; done = 1 } { print }' \
  tests/cases/unit_test_pattern_nlrp4.vec > "$corrupt_test_pattern"

for unit in reliability test_pattern; do
  vectors="$build/corrupt_${unit}_nlrp4.vec"
  log="$build/corrupt_${unit}_nlrp4.log"
  if [ ! -x "$build/${unit}_nlrp4/Vsdfec_${unit}_tb" ]; then
    fail "corrupted-vector check of sdfec_${unit}_tb: no bench binary"
    continue
  fi
  timeout 300 "$build/${unit}_nlrp4/Vsdfec_${unit}_tb" +vectors="$vectors" > "$log" 2>&1
  if [ "$(last_line "$log")" = "BENCH FAIL" ]; then
    pass "sdfec_${unit}_tb rejects a corrupted vector: $(grep -m 1 '^cycle' "$log")"
  else
    fail "sdfec_${unit}_tb accepted a corrupted vector, see $log"
  fi
done

echo "unit_front: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  exit 0
fi
exit 1
