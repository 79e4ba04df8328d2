#!/usr/bin/env python3
"""Stimulus and expected output of the testbench runs in tests/cases/."""

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdfec import channel, code, stage  # noqa: E402
from sdfec.stim import expect_text, format_line, stim_text  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NLRP = 3
SEED = 20240

# Lines after the last ring read, for its frame to finish
RING_TAIL = 1200


class Builder:
    """Stim lines of one case, with the cycle count and the last block start kept."""

    def __init__(self):
        self.lines = []
        self.cycle = 0
        self.last_start = None

    def word(self, valid, sob, data):
        self.lines.append(("I", valid, sob, int(data)))
        self.cycle += 1

    def idle(self, count):
        for _ in range(count):
            self.word(0, 0, 0)

    def block(self, words, first=0, last=code.WORDS, sob=True):
        if first == 0:
            self.last_start = self.cycle
        for k in range(first, last):
            self.word(1, 1 if (k == 0 and sob) else 0, stage.bytes_word(words[k]))

    def blocks(self, all_words, gaps=()):
        for index, words in enumerate(all_words):
            if index:
                self.idle(gaps[index - 1] if gaps else 0)
            self.block(words)

    def drain(self):
        """Idle until the last block's last output word has gone."""
        self.idle(max(0, self.last_start + stage.LATENCY + code.WORDS - self.cycle))

    def ring_read(self):
        self.lines.append(("R", None))

    def ring_write(self, alpha_row, beta_row, alpha_diag, beta_diag, park=0, clear=0):
        self.lines.append(("W", alpha_row, beta_row, alpha_diag, beta_diag, park, clear))

    def reset(self, length):
        self.lines.append(("X", length))

    def final_read(self):
        self.drain()
        self.idle(1)
        self.ring_read()
        self.idle(RING_TAIL)


# Data

def noisy_words(rng, count, ebn0):
    blocks, _ = code.encode_stream(rng, count)
    return [channel.block_words(channel.transmit(block, ebn0, rng)) for block in blocks]


def fixed_magnitude_words(rng, count, channel_magnitude, extrinsic_magnitude):
    """Codeword signs with one magnitude for every ch and every ext."""
    blocks, _ = code.encode_stream(rng, count)
    words = []
    for block in blocks:
        sign = block.reshape(code.WORDS, 16).astype(np.uint8) << 3
        words.append((((sign | channel_magnitude) << 4) | sign | extrinsic_magnitude).astype(np.uint8))
    return words


def later_stage_words(rng, count, ebn0):
    """Noisy ch with a nonzero ext as from an earlier stage: the code sign, magnitude 0 to 7, some wrong."""
    blocks, _ = code.encode_stream(rng, count)
    words = []
    for block in blocks:
        bits = block.reshape(code.WORDS, 16)
        ch = channel.transmit(bits, ebn0, rng)
        magnitude = rng.integers(0, 8, bits.shape).astype(np.uint8)
        sign = (bits ^ (rng.random(bits.shape) < 0.05)).astype(np.uint8)
        ext = np.where(magnitude == 0, 0, (sign << 3) | magnitude).astype(np.uint8)
        words.append(((ch << 4) | ext).astype(np.uint8))
    return words


# Cases

def case_workload(rng):
    b = Builder()
    b.blocks(noisy_words(rng, 16, 4.5))
    b.final_read()
    return b, ["16 back-to-back blocks at Eb/N0 4.5 dB, then the drain"]


def case_gaps(rng):
    b = Builder()
    gaps = [8, 8, 8, 8, 12] * 3
    b.blocks(noisy_words(rng, 14, 4.75), gaps[:13])
    b.final_read()
    return b, ["14 blocks at Eb/N0 4.75 dB with gaps of 8 and 12 cycles, 93.6% input duty"]


def case_stream_end(rng):
    b = Builder()
    # six-gap sum 144 after blocks 0 and 1: late chunks inside the stream
    b.blocks(noisy_words(rng, 8, 4.75), [0, 140, 4, 0, 0, 0, 0])
    # gap of 300 ends the stream; the next stream starts while the first drains
    b.idle(300)
    b.blocks(noisy_words(rng, 3, 4.75))
    b.final_read()
    return b, ["8 blocks with gaps 140 and 4, a gap of 300 (stream end), 3 blocks of a new stream"]


def case_restart(rng):
    b = Builder()
    b.blocks(noisy_words(rng, 8, 4.75))
    # stream end; the new stream starts over slots still holding the old blocks
    b.idle(148)
    b.blocks(noisy_words(rng, 3, 4.75))
    b.drain()
    # new stream at another phase with no block pending
    b.idle(13)
    assert b.cycle % 4 != b.last_start % 4
    b.blocks(noisy_words(rng, 3, 4.75))
    b.final_read()
    return b, ["8 blocks fill every slot, a gap of 148, 3 blocks while the old ones drain,",
               "then after the drain 3 blocks at a new phase"]


def case_malformed(rng):
    b = Builder()
    ebn0 = 9.0

    # valid low at word 32 of a block, then the rest of the block without in_sob
    words = noisy_words(rng, 3, ebn0)
    b.blocks(words[:2])
    b.idle(108)
    b.block(words[2], 0, 32)
    b.idle(4)
    b.block(words[2], 36, code.WORDS)
    b.idle(16)

    # in_sob on word 48 of a block starts a new stream there
    words = noisy_words(rng, 5, ebn0)
    b.blocks(words[:2])
    b.idle(108)
    b.block(words[2], 0, 48)
    b.blocks(words[3:5])

    # a valid word without in_sob in the gap
    b.idle(110)
    b.word(1, 0, stage.bytes_word(words[0][5]))
    b.idle(12)

    # in_sob after a gap of 105 with blocks pending
    words = noisy_words(rng, 4, ebn0)
    b.blocks(words[:2])
    b.idle(105)
    b.blocks(words[2:4])

    # stream end, then in_sob at another phase while block 0 is being sent
    b.idle(889)
    assert b.cycle % 4 != b.last_start % 4
    words = noisy_words(rng, 2, ebn0)
    b.blocks(words)
    b.final_read()
    return b, ["valid low inside a block, in_sob inside a block, a valid word without in_sob,",
               "a gap of 105, in_sob at a new phase during the drain; each followed by a new stream"]


def case_ring(rng):
    b = Builder()
    b.block(noisy_words(rng, 1, 4.75)[0])
    b.drain()
    # alpha_row 20 is stored as 16; the write also clears the status
    b.ring_write(20, 5, 5, 1, 0, 1)
    b.idle(stage.RING_QUIET)
    b.blocks(noisy_words(rng, 2, 4.75))
    b.final_read()
    return b, ["1 block at the reset configuration, a ring write of 20 5 5 1 with clear,",
               "2 blocks with it, a ring read of the status"]


def case_saturation(rng):
    b = Builder()
    b.block(fixed_magnitude_words(rng, 1, 7, 7)[0])
    b.block(fixed_magnitude_words(rng, 1, 0, 0)[0])
    b.drain()
    # alpha 0 on rows, alpha 16 on diagonals, beta 7 and 0
    b.ring_write(0, 7, 16, 0)
    b.idle(stage.RING_QUIET)
    b.block(fixed_magnitude_words(rng, 1, 7, 7)[0])
    b.block(fixed_magnitude_words(rng, 1, 0, 0)[0])
    b.blocks(later_stage_words(rng, 2, 4.5))
    b.final_read()
    return b, ["magnitudes all 7 and all 0 at the reset configuration, then at alpha_row 0,",
               "beta_row 7, alpha_diag 16, beta_diag 0 with two blocks carrying an earlier ext"]


def case_park(rng):
    b = Builder()
    b.ring_write(8, 3, 8, 3, 1)
    b.idle(stage.RING_QUIET)
    # blocks sent to a parked stage are ignored
    words = noisy_words(rng, 3, 4.75)
    b.block(words[0])
    b.idle(16)
    b.ring_write(8, 3, 8, 3, 0)
    b.idle(stage.RING_QUIET)
    b.blocks(words[1:3])
    b.final_read()
    return b, ["park set, a block that the parked stage ignores, park cleared, a new stream of 2 blocks"]


def case_reset(rng):
    b = Builder()
    b.ring_write(4, 1, 12, 6)
    b.idle(stage.RING_QUIET)
    first = noisy_words(rng, 10, 4.75)
    b.blocks(first[:9])
    b.block(first[9], 0, 47)

    # reset of 60 cycles while the source goes on sending
    length = 60
    b.reset(length)
    b.block(first[9], 47, 47 + length + 2, sob=False)

    # a new stream on the first accepted line, at the reset configuration
    b.blocks(noisy_words(rng, 3, 4.75))
    b.final_read()
    return b, ["ring write 4 1 12 6, 10 blocks, reset of 60 cycles in block 9 while blocks 0 and 1 are sent,",
               "3 blocks from the first accepted line at the reset configuration"]


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "stream_end": case_stream_end,
    "restart": case_restart,
    "malformed": case_malformed,
    "ring": case_ring,
    "saturation": case_saturation,
    "park": case_park,
    "reset": case_reset,
}


# Generation

def fill_reads(lines, result):
    """Put the model's captured status bits 5:0 into the R lines."""
    reads = iter([status & 0x3F for _, kind, status in result.captures if kind == "R"])
    return [("R", next(reads)) if line[0] == "R" else line for line in lines]


def generate(name, nlrp=NLRP):
    rng = np.random.default_rng([SEED, sorted(CASES).index(name)])
    builder, comments = CASES[name](rng)
    result = stage.run(builder.lines, nlrp)
    lines = fill_reads(builder.lines, result)

    # every expected word must lie inside the run
    if result.outputs and max(result.outputs) >= result.cycles:
        raise AssertionError("%s: output beyond the last line" % name)
    if name == "malformed" and any(bit == stage.DECODE_FAIL for _, bit in result.events):
        raise AssertionError("malformed: a failing codeword makes the status depend on the abort timing")

    status = ", ".join("%02x" % line[1] for line in lines if line[0] == "R")
    header = comments + ["NLRP %d, seed %d, %d cycles, %d output words, status read %s"
                         % (nlrp, SEED, result.cycles, len(result.outputs), status)]
    return stim_text(lines, header), expect_text(result.output_lines(), ["case %s, NLRP %d" % (name, nlrp)])


def write_cases(directory, names, nlrp):
    os.makedirs(directory, exist_ok=True)
    for name in names:
        stim, expect = generate(name, nlrp)
        with open(os.path.join(directory, name + ".stim"), "w") as handle:
            handle.write(stim)
        with open(os.path.join(directory, name + ".expect"), "w") as handle:
            handle.write(expect)
        print("%-12s %6d stim lines %6d expect lines" % (name, stim.count("\n"), expect.count("\n")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASES_DIRECTORY)
    parser.add_argument("--nlrp", type=int, default=NLRP)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    if not args.check:
        write_cases(args.output, args.cases, args.nlrp)
        return 0

    differ = []
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, args.cases, args.nlrp)
        for name in args.cases:
            for suffix in (".stim", ".expect"):
                committed = os.path.join(args.output, name + suffix)
                fresh = os.path.join(scratch, name + suffix)
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    differ.append(name + suffix)
    for name in differ:
        print("differs from the generator: " + name)
    print("FAIL" if differ else "PASS")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
