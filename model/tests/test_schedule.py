import os
import subprocess
import sys

import schedule_check

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "schedule_check.py")


def total_violations(schedule, continue_odd_gap=False):
    total = 0
    late = {}
    for scenario in schedule_check.scenarios(continue_odd_gap):
        violations, late_chunks = schedule_check.check(schedule, scenario)
        total += len(violations)
        late[scenario.name] = len(late_chunks)
    return total, late


def test_specification_constants_pass():
    total, late = total_violations(schedule_check.Schedule())
    assert total == 0
    # the last six blocks of a stream lack their closing diagonals: 96 + 80 + ... + 16 chunks
    assert late["back-to-back"] == 336
    assert late["six-gap sum 144, past the tolerance"] > 336


def test_start_offset_38_fails():
    total, _ = total_violations(schedule_check.Schedule(s=38))
    assert total > 0


def test_start_offset_37_reads_before_write():
    violations, _ = schedule_check.check(schedule_check.Schedule(s=37), schedule_check.scenarios()[0])
    assert any("before any row write" in line for line in violations)


def test_output_offset_1023_fails():
    total, _ = total_violations(schedule_check.Schedule(lb=1023))
    assert total > 0


def test_odd_gap_without_abort_fails():
    total, _ = total_violations(schedule_check.Schedule(), continue_odd_gap=True)
    assert total > 0


def test_tolerance_claim_fails_when_widened():
    total, _ = total_violations(schedule_check.Schedule(tolerance=144))
    assert total > 0


def test_command_exit_codes():
    good = subprocess.run([sys.executable, SCRIPT], capture_output=True, text=True)
    assert good.returncode == 0 and "PASS" in good.stdout
    bad = subprocess.run([sys.executable, SCRIPT, "--S", "38"], capture_output=True, text=True)
    assert bad.returncode != 0 and "FAIL" in bad.stdout
