#!/usr/bin/env bash
# Shows the idle power report failing on bad inputs: an empty activity file, a
# result line it cannot read, a run with too few annotated pins, a source named
# by its absolute path, and a power bound just under a measured figure.
set -euo pipefail

good="$POWER_OUT"
scratch="$POWER_SELFTEST_OUT"
rm -rf "$scratch"
mkdir -p "$scratch"

# Each case must fail with its own message
expect_failure() {
  local name="$1"
  local message="$2"
  local log="$scratch/$name.log"
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "idle-power-selftest: FAIL: $name passed"
    exit 1
  fi
  if ! grep -q -e "$message" "$log"; then
    tail -n 20 "$log"
    echo "idle-power-selftest: FAIL: $name failed without '$message'"
    exit 1
  fi
  echo "idle-power-selftest: $name fails: $(grep -m 1 -e "$message" "$log")"
}

copy_good_run() {
  local target="$1"
  mkdir -p "$target"
  for workload in full idle parked; do
    cp "$good/$workload.power" "$good/$workload.sim.log" "$target/"
  done
  cp "$good/database.txt" "$target/"
}

summary() {
  local folder="$1"
  shift
  "$PYTHON" flow/power/power_summary.py --period-ns "$POWER_PERIOD_NS" "$@" --report "$folder/idle_power.txt" "$folder"
}

# An empty VCD stops the power run, and the report then lacks the idle result
mkdir -p "$scratch/empty_vcd"
: > "$scratch/empty_vcd/idle.vcd"
expect_failure empty_vcd_power "missing or empty" \
  env POWER_VCD="$scratch/empty_vcd/idle.vcd" POWER_WORKLOAD=idle POWER_RESULT="$scratch/empty_vcd/idle.power" \
  openroad -threads 1 -no_init -exit flow/power/power.tcl
copy_good_run "$scratch/empty_vcd"
rm "$scratch/empty_vcd/idle.power"
expect_failure empty_vcd_report "missing or empty power result" summary "$scratch/empty_vcd"

# A line that the summary does not know
copy_good_run "$scratch/unparsed"
echo "standard_total_mw n/a" >> "$scratch/unparsed/idle.power"
expect_failure unparsed_line "line [0-9]* unparsed" summary "$scratch/unparsed"

# An unannotated run: the VCD reached no pin
copy_good_run "$scratch/unannotated"
sed -i -e 's/^pins_annotated .*/pins_annotated 0/' "$scratch/unannotated/idle.power"
expect_failure unannotated "pins annotated, under" summary "$scratch/unannotated"

# A database named by its absolute path under the project root
copy_good_run "$scratch/absolute"
sed -i -e "s|^odb [^ ]* |odb $PWD/build/flow/final.odb |" "$scratch/absolute/database.txt"
expect_failure absolute_source "absolute path under the project root" summary "$scratch/absolute"

# The good run itself must read cleanly, whatever its verdict
copy_good_run "$scratch/good"
good_status=0
summary "$scratch/good" > "$scratch/good.log" 2>&1 || good_status=$?
if grep -q -e "unparsed" -e "missing" -e "lacks" -e "absolute path" "$scratch/good.log"; then
  tail -n 20 "$scratch/good.log"
  echo "idle-power-selftest: FAIL: the good run does not read cleanly"
  exit 1
fi

# Measured figures of the good run, in mW
measured() {
  local value
  value=$(sed -n -e "s/^$2 \(-\?[0-9]*\.[0-9]*\)$/\1/p" "$good/$1.power")
  if [ -z "$value" ]; then
    echo "idle-power-selftest: FAIL: no $2 in $good/$1.power" >&2
    exit 1
  fi
  echo "$value"
}

# A figure moved by 0.01 mW, to the report's 0.001 mW
offset() {
  awk -v value="$1" -v step="$2" 'BEGIN { printf "%.3f", value + step }'
}

# A bound over the measured figure leaves the verdict as it is without bounds
expect_bound_pass() {
  local name="$1"
  local row="$2"
  local log="$scratch/$name.log"
  shift 2
  local status=0
  summary "$scratch/$name" "$@" > "$log" 2>&1 || status=$?
  if ! grep -q -E "^$row +[0-9.]+ mW +bound [0-9.]+ mW +pass$" "$log" || grep -q "over its bound" "$log" \
      || [ "$status" != "$good_status" ]; then
    tail -n 20 "$log"
    echo "idle-power-selftest: FAIL: $name does not pass its bound (exit $status, $good_status without bounds)"
    exit 1
  fi
  echo "idle-power-selftest: $name passes: $(grep -m 1 -E "^$row " "$log")"
}

# The failing bound must turn the report's last line to FAIL
expect_bound_failure() {
  local name="$1"
  shift
  expect_failure "$name" "over its bound" summary "$scratch/$name" "$@"
  if [ "$(tail -n 1 "$scratch/$name/idle_power.txt")" != "IDLE POWER FAIL" ]; then
    echo "idle-power-selftest: FAIL: $name does not end with IDLE POWER FAIL"
    exit 1
  fi
}

full_mw=$(measured full standard_total_mw)
idle_clock_mw=$(measured idle group_clock_mw)

# Full-load bound 0.01 mW under and over the measured figure
copy_good_run "$scratch/full_bound_under"
expect_bound_failure full_bound_under --full-max-mw "$(offset "$full_mw" -0.01)"
copy_good_run "$scratch/full_bound_over"
expect_bound_pass full_bound_over "full load, standard cells" --full-max-mw "$(offset "$full_mw" 0.01)"

# Idle clock bound 0.01 mW under and over the measured figure
copy_good_run "$scratch/idle_clock_bound_under"
expect_bound_failure idle_clock_bound_under --idle-clock-max-mw "$(offset "$idle_clock_mw" -0.01)"
copy_good_run "$scratch/idle_clock_bound_over"
expect_bound_pass idle_clock_bound_over "idle, clock column" --idle-clock-max-mw "$(offset "$idle_clock_mw" 0.01)"

echo "idle-power-selftest: PASS"
