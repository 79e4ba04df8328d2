import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

import gen_vectors
from gen_vectors import NLRP, UPSTREAM, drop_cases, whole_blocks
from sdfec import code, stage
from sdfec.stim import block_lines, idle_lines, read_stim

L = stage.LATENCY
WORDS = code.WORDS
MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(MODEL, "gen_vectors.py")
CASES_1_1 = os.path.join(MODEL, "..", "tests", "cases", "v1_1")
CASES_1_3 = os.path.join(MODEL, "..", "tests", "cases", "v1_3")
ABORT_BITS = (1 << stage.BAD_VALID) | (1 << stage.BAD_SOB) | (1 << stage.BAD_PHASE)


def noisy_words(count, ebn0, seed):
    rng = np.random.default_rng(seed)
    return gen_vectors.noisy_words(rng, count, ebn0)


@pytest.fixture(scope="module")
def thirty():
    return noisy_words(30, 5.0, 13)


@pytest.fixture(scope="module")
def few():
    return noisy_words(6, 6.0, 14)


def run(lines, version="1.3"):
    return stage.run(lines, NLRP, check_ring=False, version=version)


# Three chained stages

def chain_whole_starts(lines, version):
    """Start cycles of the whole blocks that each of three chained stages sends. The
    next stage takes the I lines alone, so a reset or ring line acts on stage 1 only."""
    starts = []
    for _ in range(3):
        result = run(lines, version)
        inputs = [line for line in lines if line[0] == "I"]
        lines = stage.next_stage_lines(inputs, result, L + WORDS)
        starts.append(whole_blocks(result.output_lines(len(lines))))
    return starts


def upstream_lines(name, words, **options):
    b = gen_vectors.Builder()
    UPSTREAM[name][0](b, words, **options)
    return b.lines


# Whole blocks sent by stages 1, 2 and 3 at 1.3: the 1.1 figures of stage 1 where
# stage 1 cancels as before (phase change, reset), every block otherwise
KEPT_1_3 = {
    "bad_valid": 29,
    "sob_inside": 29,
    "stray_word": 20,
    "phase_change": 22,
    "reset": 11,
    "park": 29,
}


@pytest.mark.parametrize("name", sorted(UPSTREAM))
def test_chain_1_1_loses_blocks(name, thirty):
    starts = chain_whole_starts(upstream_lines(name, thirty), "1.1")
    assert tuple(len(found) for found in starts) == UPSTREAM[name][2]


@pytest.mark.parametrize("name", sorted(UPSTREAM))
def test_chain_1_3_keeps_every_whole_block(name, thirty):
    starts = chain_whole_starts(upstream_lines(name, thirty), "1.3")
    assert [len(found) for found in starts] == [KEPT_1_3[name]] * 3
    assert starts[2] == [start + 2 * L for start in starts[0]]


@pytest.mark.parametrize("version", ["1.1", "1.3"])
def test_chain_reset_where_an_output_block_ends(version, thirty):
    # block 11 leaves stage 1 in full when the reset starts at block 20 word 68
    starts = chain_whole_starts(upstream_lines("reset", thirty, word=68), version)
    assert [len(found) for found in starts] == [12, 12, 12]


@pytest.mark.parametrize("name", sorted(UPSTREAM))
def test_status_bits_as_before(name, thirty):
    lines = upstream_lines(name, thirty)
    assert run(lines, "1.3").status() & ABORT_BITS == run(lines, "1.1").status() & ABORT_BITS


# Rules of the drop

def cut_lines(words, whole, word):
    """`whole` blocks back to back, then block `whole` with in_valid low at `word`."""
    lines = []
    for block in words[:whole]:
        lines += block_lines(block)
    return lines + block_lines(words[whole])[:word] + idle_lines(1)


def test_dropped_block_sends_no_word(few):
    lines = cut_lines(few, 3, 50) + idle_lines(L + 2 * WORDS)
    result = run(lines)
    assert sorted(result.outputs) == list(range(L, L + 3 * WORDS))
    assert result.status() & (1 << stage.BAD_VALID)


def test_dropped_block_gives_its_place_to_the_next(few):
    # in_sob at word 48 at the stream's phase: block 3 is dropped and block 4 starts there
    t = 3 * WORDS + 48
    lines = cut_lines(few, 3, 48)[:-1] + block_lines(few[4]) + idle_lines(L + WORDS)
    result = run(lines)
    fresh = run(block_lines(few[4]) + idle_lines(L + WORDS))
    assert sorted(result.outputs) == list(range(L, L + 3 * WORDS)) + list(range(t + L, t + L + WORDS))
    assert all(result.outputs[t + L + k] == fresh.outputs[L + k] for k in range(WORDS))
    assert result.status() & ABORT_BITS == 1 << stage.BAD_SOB


@pytest.mark.parametrize("trigger", ["valid_low", "valid_low_then_rest", "sob_inside", "stray_word", "park"])
def test_whole_blocks_drain_as_at_a_stream_end(trigger, few):
    ended = run(cut_lines(few, 4, 0)[:-1] + idle_lines(L + 2 * WORDS))
    if trigger == "valid_low":
        lines = cut_lines(few, 4, 50)
    elif trigger == "valid_low_then_rest":
        lines = cut_lines(few, 4, 50) + [("I", 1, 0, line[3]) for line in block_lines(few[4])[51:]]
    elif trigger == "sob_inside":
        lines = cut_lines(few, 4, 52)[:-1] + block_lines(few[5])
    elif trigger == "stray_word":
        lines = cut_lines(few, 4, 0)[:-1] + idle_lines(20) + [("I", 1, 0, 0x5A)]
    else:
        lines = cut_lines(few, 4, 50)[:-1] + [("W", 8, 3, 8, 3, 1, 0)] + block_lines(few[4])[50:]
    result = run(lines + idle_lines(L + 2 * WORDS))
    kept = {cycle: word for cycle, word in result.outputs.items() if cycle < L + 4 * WORDS}
    assert kept == ended.outputs
    assert sorted(kept) == list(range(L, L + 4 * WORDS))
    assert result.status() & (1 << stage.LATE_CHUNK)
    # release 1.1 cancels those blocks from t + 6
    assert len(whole_blocks(run(lines + idle_lines(L + 2 * WORDS), "1.1").output_lines())) < 4


@pytest.mark.parametrize("abort", ["gap", "sob_inside"])
def test_phase_change_cancels_as_before(abort, thirty):
    # both while block 0 is being sent
    if abort == "gap":
        # in_sob at another phase, 601 cycles after block 3
        t = 4 * WORDS + 601
        lines = cut_lines(thirty, 4, 0)[:-1] + idle_lines(601) + block_lines(thirty[4])
        bits = 1 << stage.BAD_PHASE
    else:
        # in_sob at word 50 of block 9, off the stream's phase: bad_sob alone
        t = 9 * WORDS + 50
        lines = cut_lines(thirty, 9, 50)[:-1] + block_lines(thirty[10])
        bits = 1 << stage.BAD_SOB
    lines += idle_lines(L + WORDS)
    result = run(lines)
    assert result.outputs == run(lines, "1.1").outputs
    assert result.status() & ABORT_BITS == bits
    old = [cycle for cycle in result.outputs if cycle < t + L]
    assert max(old) == t + 5
    assert sorted(result.outputs)[len(old):] == list(range(t + L, t + L + WORDS))


@pytest.mark.parametrize("delay", [1, 2, 3, 5, 6, 7, 9])
def test_dropped_block_pending_for_the_phase_up_to_t_plus_5(delay, few):
    # block 0 alone, in_valid low at word 40 (cycle t = 40), in_sob at another phase at t + delay
    t = 40
    lines = cut_lines(few, 0, 40) + idle_lines(delay - 1) + block_lines(few[1]) + idle_lines(L + WORDS)
    result = run(lines)
    phase_aborts = [cycle for cycle, bit in result.events if bit == stage.BAD_PHASE]
    assert phase_aborts == ([t + delay] if delay <= 5 else [])
    assert sorted(result.outputs) == list(range(t + delay + L, t + delay + L + WORDS))


def test_same_phase_right_after_a_drop_is_no_abort(few):
    # in_sob at t + 4 at the dropped block's phase, with block 0 whole and pending
    t = WORDS + 40
    lines = cut_lines(few, 1, 40) + idle_lines(3) + block_lines(few[2]) + idle_lines(L + WORDS)
    result = run(lines)
    assert result.status() & ABORT_BITS == 1 << stage.BAD_VALID
    assert sorted(result.outputs) == list(range(L, L + WORDS)) + list(range(t + 4 + L, t + 4 + L + WORDS))


def test_whole_blocks_keep_the_phase_after_t_plus_5(few):
    # block 0 whole and still pending at t + 9, so an in_sob at another phase cancels it
    t = WORDS + 40
    lines = cut_lines(few, 1, 40) + idle_lines(8) + block_lines(few[2]) + idle_lines(L + WORDS)
    result = run(lines)
    assert [cycle for cycle, bit in result.events if bit == stage.BAD_PHASE] == [t + 9]
    assert sorted(result.outputs) == list(range(t + 9 + L, t + 9 + L + WORDS))


@pytest.mark.parametrize("delay", [3, 4, 5, 6, 7, 8, 9, 10])
def test_phase_rule_reads_the_newest_pending_block(delay, few):
    # block A starts in cycle 0; an in_sob in cycle 1, inside A at another phase, cancels
    # A (pending for the phase rule up to cycle 6) and starts block B; in_valid low in
    # cycle 2 drops B (pending up to cycle 7). An in_sob in cycle `delay` is a bad_phase
    # abort only at a phase other than B's, the newest pending block's, up to cycle 7.
    lines = block_lines(few[0])[:1] + block_lines(few[1])[:1] + idle_lines(delay - 2)
    lines += block_lines(few[2]) + idle_lines(L + WORDS)
    result = run(lines)
    phase_aborts = [cycle for cycle, bit in result.events if bit == stage.BAD_PHASE]
    assert phase_aborts == ([delay] if delay <= 7 and delay % 4 != 1 else [])
    assert [event for event in result.events if event[1] in (stage.BAD_VALID, stage.BAD_SOB)] == \
        [(1, stage.BAD_SOB), (2, stage.BAD_VALID)]
    assert sorted(result.outputs) == list(range(delay + L, delay + L + WORDS))


def test_diagonal_of_a_dropped_block_decoded_up_to_t_plus_1():
    # diagonal (n, 0) reads its last chunk in word 121's cycle; in_valid low at word
    # 120 (t + 1) lets it decode and fail, at word 119 (t + 2) it is not decoded
    words = gen_vectors.failing_first_diagonal(np.random.default_rng(15), 9.0)
    assert not gen_vectors.first_diagonal_fails(words, 118)
    assert gen_vectors.first_diagonal_fails(words, 127)


# Committed 1.3 cases

def expect_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if not line.startswith("#")]


def upstream_first_line(path):
    with open(path) as handle:
        for text in handle:
            if text.startswith("# upstream part from line "):
                return int(text.split()[5].rstrip(":"))
    raise AssertionError("no upstream part in " + path)


@pytest.fixture(scope="module")
def keep_whole():
    path = os.path.join(CASES_1_3, "keep_whole.stim")
    lines = read_stim(path)
    return lines, stage.run(lines, NLRP, version="1.3"), upstream_first_line(path)


def test_committed_keep_whole_matches_model(keep_whole):
    lines, result, _ = keep_whole
    assert sum(1 for line in lines if line[0] == "I") <= gen_vectors.CASE_LINES
    expected = [[str(cycle), str(sob), "%032x" % word] for cycle, sob, word in result.output_lines()]
    assert expect_lines(os.path.join(CASES_1_3, "keep_whole.expect")) == expected
    given = [line[-1] for line in lines if line[0] == "R"]
    assert given == [status & gen_vectors.STATUS_MASK["1.3"] for _, _, status in result.captures]


def test_keep_whole_sends_every_upstream_whole_block(keep_whole):
    lines, result, first = keep_whole
    inputs = [line for line in lines if line[0] == "I"]
    arrived = whole_blocks([(cycle, line[2], line[3]) for cycle, line in enumerate(inputs) if line[1]])
    upstream = [start for start in arrived if start >= first]
    sent = [start - L for start in whole_blocks(result.output_lines()) if start - L >= first]
    assert len(upstream) == 47 and sent == upstream

    # release 1.1 loses some of them
    old = stage.run(lines, NLRP, version="1.1")
    assert len([start for start in whole_blocks(old.output_lines()) if start - L >= first]) < len(upstream)


def test_keep_whole_holds_every_drop_case(keep_whole):
    _, result, _ = keep_whole
    counts = drop_cases(result)
    assert all(counts.values()), counts
    kinds = {bit for _, bit in result.events}
    assert {stage.BAD_VALID, stage.BAD_SOB, stage.BAD_PHASE, stage.STREAM_END} <= kinds


def test_1_3_check_passes_and_fails_on_an_edit(tmp_path):
    good = subprocess.run([sys.executable, SCRIPT, "--check", "--version", "1.3"], capture_output=True, text=True)
    assert good.returncode == 0 and "1.3 vectors: 22 files equal" in good.stdout, good.stdout

    # the last expected word goes missing
    copy = tmp_path / "v1_3"
    shutil.copytree(CASES_1_3, copy)
    path = copy / "keep_whole.expect"
    text = path.read_text().splitlines()
    path.write_text("\n".join(text[:-1]) + "\n")
    bad = subprocess.run([sys.executable, SCRIPT, "--check", "--version", "1.3", "--output", str(copy)],
                         capture_output=True, text=True)
    assert bad.returncode != 0 and "keep_whole.expect" in bad.stdout and "1 of 22 files differ" in bad.stdout


def test_1_3_malformed_reads_the_drop_edges():
    # the 1.1 events, bad_phase at t + 5, none at t + 6, no decode at t + 2, decode_fail at t + 1
    lines = read_stim(os.path.join(CASES_1_3, "malformed.stim"))
    assert [line[1] for line in lines if line[0] == "R"] == [0x1F, 0x1D, 0x19, 0x01, 0x21]


@pytest.mark.parametrize("name", sorted(set(gen_vectors.CASES_1_1) - {"malformed"}))
def test_1_3_keeps_the_other_1_1_cases(name):
    for suffix in (".stim", ".expect"):
        assert vector_lines(os.path.join(CASES_1_1, name + suffix)) == \
            vector_lines(os.path.join(CASES_1_3, name + suffix))


def vector_lines(path):
    with open(path) as handle:
        return [line for line in handle if not line.startswith("#")]
