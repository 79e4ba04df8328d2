import os
import shutil
import subprocess
import sys

import pytest

from sdfec import stage
from sdfec.stim import HEADER, read_stim
from gen_vectors import NLRP

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(MODEL, "gen_vectors.py")
CASES = os.path.join(MODEL, "..", "tests", "cases")
NAMES = ["workload", "gaps", "stream_end", "restart", "malformed", "ring", "saturation", "park", "reset", "decode"]


def expect_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if not line.startswith("#")]


@pytest.mark.parametrize("name", NAMES)
def test_committed_case_matches_model(name):
    stim_path = os.path.join(CASES, name + ".stim")
    with open(stim_path) as handle:
        assert handle.readline().rstrip("\n") == HEADER
    lines = read_stim(stim_path)
    assert sum(1 for line in lines if line[0] == "I") <= 7000

    result = stage.run(lines, NLRP)
    expected = [[str(cycle), str(sob), "%032x" % word] for cycle, sob, word in result.output_lines()]
    assert expect_lines(os.path.join(CASES, name + ".expect")) == expected

    reads = [line[1] for line in lines if line[0] == "R"]
    captured = [status & 0x3F for _, kind, status in result.captures if kind == "R"]
    assert reads == captured and reads


def test_check_passes_and_fails_on_an_edit(tmp_path):
    good = subprocess.run([sys.executable, SCRIPT, "--check"], capture_output=True, text=True)
    assert good.returncode == 0, good.stdout

    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    path = copy / "ring.expect"
    text = path.read_text().splitlines()
    text[-1] = text[-1][:-1] + ("0" if text[-1][-1] != "0" else "1")
    path.write_text("\n".join(text) + "\n")
    bad = subprocess.run([sys.executable, SCRIPT, "--check", "--output", str(copy)], capture_output=True, text=True)
    assert bad.returncode != 0 and "ring.expect" in bad.stdout
