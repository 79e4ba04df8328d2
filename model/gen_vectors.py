#!/usr/bin/env python3
"""Stimulus and expected output of the testbench runs in tests/cases/."""

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdfec import channel, code, halfiter, stage  # noqa: E402
from sdfec.bench_clocks import BenchClocks  # noqa: E402
from sdfec.stim import expect_text, format_line, stim_text  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
VERSION_DIRECTORY = {"1.0": CASES_DIRECTORY, "1.1": os.path.join(CASES_DIRECTORY, "v1_1"),
                     "1.3": os.path.join(CASES_DIRECTORY, "v1_3")}

# Status bits that a ring line's expected status carries; busy (bit 6) is the bench's.
STATUS_MASK = {"1.0": 0x3F, "1.1": 0xBF, "1.3": 0xBF}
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
        self.ring_cycles = []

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
        self.ring_cycles.append(self.cycle)

    def ring_write(self, alpha_row, beta_row, alpha_diag, beta_diag, park=0, clear=0):
        self.lines.append(("W", alpha_row, beta_row, alpha_diag, beta_diag, park, clear))
        self.ring_cycles.append(self.cycle)

    def update_cycle(self, clocks):
        """Core cycle in which the last ring line's update acts in the testbench."""
        return clocks.update_cycles(self.ring_cycles)[-1]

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


# Diagonal decoding data
#
# The decode case sets alpha_row and beta_row to 0, so the row engine writes
# ext = 0 and the diagonal engine sees R = ch. Each diagonal word is then set
# directly by the ch values of its chunks.

UPPER_LANES = np.arange(8, 16)
SMALL_MAGNITUDE = 5
STRONG_MAGNITUDES = (6, 7)
KNOWN_MAGNITUDE = 14


def diagonal_positions(n, d):
    """(block, word, bank lane) of the 256 engine positions of diagonal (n, d)."""
    positions = []
    for j in range(16):
        block, row, column = code.diagonal_chunk(n, d, j)
        for e in range(16):
            positions.append((block, 16 * row + column, (e - j) % 16))
    return positions


def random_codeword(rng, known):
    """A codeword with zeros where the diagonal reads known zeros."""
    bits = np.zeros(256, dtype=np.uint8)
    free_information = ~known & (np.arange(256) < code.PARITY_POSITIONS[0])
    bits[free_information] = rng.integers(0, 2, int(free_information.sum()))
    bits = code.set_parity(bits)
    assert not bits[known].any()
    return bits


def upper_half_magnitudes(rng, rank, quad_rank):
    """|R| of lanes 8 to 15 whose entry `rank` in the half's sorted list is the
    entry `quad_rank` of lanes 12 to 15; the half holds the four least."""
    low_quad = [0, 1, 2, 3]
    high_quad = [4, 5, 6, 7]
    rng.shuffle(low_quad)
    rng.shuffle(high_quad)
    magnitude = np.array(rng.choice(STRONG_MAGNITUDES, 8))

    # entries ahead of the chosen one, then the chosen one, then the rest of the four
    chosen_value = int(rng.integers(1, SMALL_MAGNITUDE))
    ahead = low_quad[:rank - quad_rank] + high_quad[:quad_rank]
    magnitude[ahead] = rng.integers(0, chosen_value, len(ahead))
    magnitude[high_quad[quad_rank]] = chosen_value
    behind = rng.permutation(low_quad[rank - quad_rank:] + high_quad[quad_rank + 1:])[:3 - rank]
    magnitude[behind] = rng.integers(chosen_value + 1, SMALL_MAGNITUDE + 1, len(behind))
    return magnitude


def random_upper_half(rng):
    """|R| of lanes 8 to 15 with four to six small values in random order."""
    magnitude = np.array(rng.choice(STRONG_MAGNITUDES, 8))
    small = rng.permutation(8)[:rng.integers(4, 7)]
    magnitude[small] = rng.integers(0, SMALL_MAGNITUDE, len(small))
    return magnitude


def diagonal_word(rng, known, upper_half):
    """Hard bits and |R| of one diagonal: a codeword with small |R| in the upper
    half of one chunk, some of those lanes flipped and up to two strong errors."""
    codeword = random_codeword(rng, known)
    magnitude = np.where(known, KNOWN_MAGNITUDE, rng.choice(STRONG_MAGNITUDES, 256))
    chunks = [j for j in range(16) if not known[16 * j]]
    focus = 16 * int(rng.choice(chunks)) + UPPER_LANES
    magnitude[focus] = upper_half
    small = focus[upper_half < SMALL_MAGNITUDE + 1]

    flips = list(rng.choice(small, int(rng.integers(0, 4)), replace=False))
    others = np.setdiff1d(np.nonzero(~known)[0], focus)
    flips += list(rng.choice(others, int(rng.integers(0, 3)), replace=False))
    hard = codeword.copy()
    hard[flips] ^= 1
    return hard, magnitude


def engine_nibbles(hard, magnitude):
    """ch nibbles of R = ch; |R| 0 with hard bit 1 is the negative zero 0x8."""
    return np.where(hard == 1, 8, 0) | np.minimum(magnitude, 7)


def decoded_ext(summary, nlrp, alpha, beta):
    table = halfiter.candidates(summary, nlrp)
    ext, failed = halfiter.decide(summary, table, nlrp, alpha, beta)
    return ext, failed, table


def diagonal_properties(hard, magnitude, nlrp, alpha, beta, with_sensitive):
    """Candidate structure of one diagonal word and, on request, the LRP entries
    whose |R| read as 0 changes the new ext values."""
    channel = engine_nibbles(hard, magnitude)
    extrinsic = np.where(magnitude > 7, 7, 0)
    summary = halfiter.reliability_arrays(channel, extrinsic, nlrp)
    ext, failed, table = decoded_ext(summary, nlrp, alpha, beta)

    valid = [entry for entry in table if entry["ok"]]
    distinct = {frozenset(entry["flips"]) for entry in valid}
    metrics = {}
    for entry in valid:
        metrics.setdefault(entry["metric"], set()).add(frozenset(entry["flips"]))

    decision = min(valid, key=lambda entry: (entry["metric"], entry["k"])) if valid else None

    sensitive = set()
    for rank in range(nlrp + 1 if with_sensitive else 0):
        if summary["lrp_mag"][rank] == 0:
            continue
        changed = dict(summary)
        changed["lrp_mag"] = list(summary["lrp_mag"])
        changed["lrp_mag"][rank] = 0
        other_ext, other_failed, _ = decoded_ext(changed, nlrp, alpha, beta)
        if other_failed != failed or (other_ext != ext).any():
            sensitive.add(rank)
    return {
        "distinct": len(distinct),
        "tie": any(len(flip_sets) > 1 for flip_sets in metrics.values()),
        # the decision comes after a valid pattern with a larger metric
        "late_decision": decision is not None and decision["k"] != valid[0]["k"],
        "sensitive": sensitive,
    }


# Diagonal targets of the decode case
DECODE_BLOCKS = 16
DECODE_ALPHA = 16
DECODE_BETA = 3
WORDS_PER_RANK = 6


def decode_targets():
    """One target for each of the 8 x DECODE_BLOCKS diagonals."""
    targets = []
    for rank in range(NLRP + 1):
        for quad_rank in range(rank + 1):
            targets += [("rank", rank, quad_rank)] * WORDS_PER_RANK
    targets += [("late_decision",)] * 12
    targets += [("tie",)] * 8
    targets += [("distinct", 3)] * 14
    targets += [("distinct", 4)] * 6
    targets += [("distinct", 2)] * (8 * DECODE_BLOCKS - len(targets))
    return targets


def meets(target, properties):
    kind = target[0]
    if kind == "rank":
        return target[1] in properties["sensitive"]
    if kind == "late_decision":
        return properties["late_decision"]
    if kind == "tie":
        return properties["tie"]
    return properties["distinct"] >= target[1]


def target_word(rng, known, target):
    """Random diagonal words until one meets the target."""
    while True:
        if target[0] == "rank":
            upper_half = upper_half_magnitudes(rng, target[1], target[2])
        else:
            upper_half = random_upper_half(rng)
        hard, magnitude = diagonal_word(rng, known, upper_half)
        properties = diagonal_properties(hard, magnitude, NLRP, DECODE_ALPHA, DECODE_BETA, target[0] == "rank")
        if meets(target, properties):
            return hard, magnitude


def decode_blocks(rng, count):
    """Blocks whose diagonals (n, d) carry the target words, as the diagonal engine reads them."""
    # strong filler for chunks whose diagonal closes after the last block
    words = []
    for _ in range(count):
        sign = rng.integers(0, 2, (code.WORDS, 16)).astype(np.uint8) << 3
        words.append((sign | 7) << 4)

    targets = decode_targets()
    order = rng.permutation(len(targets))
    channel_nibbles = []
    for index in range(8 * count):
        n, d = divmod(index, 8)
        positions = diagonal_positions(n, d)
        known = np.array([block < 0 for block, _, _ in positions])
        hard, magnitude = target_word(rng, known, targets[order[index]])
        channel_nibbles.append(np.where(known, 7, engine_nibbles(hard, magnitude)))
        for q, (block, word, lane) in enumerate(positions):
            if block >= 0:
                words[block][word, lane] = channel_nibbles[-1][q] << 4

    # every diagonal read back through the read rotator
    for index, expected in enumerate(channel_nibbles):
        blocks = [(block_words >> 4).reshape(code.ROWS, code.COLUMNS, 16) for block_words in words]
        read = np.zeros(256, dtype=np.uint8)
        for j in range(16):
            block, row, column = code.diagonal_chunk(*divmod(index, 8), j)
            chunk = blocks[block][row, column] if block >= 0 else np.full(16, 7, dtype=np.uint8)
            read[16 * j:16 * j + 16] = code.rotate_read(chunk, j)
        assert (read == expected).all(), "diagonal %d, %d" % divmod(index, 8)

    # the input ext is replaced by the row engine's ext = 0, so any value may go in
    for block_words in words:
        extrinsic = rng.integers(-7, 8, block_words.shape)
        block_words |= halfiter.value_nibble(extrinsic)
    return [block_words.astype(np.uint8) for block_words in words]


# Cases

def case_workload(rng):
    b = Builder()
    b.blocks(noisy_words(rng, 10, 4.0) + later_stage_words(rng, 6, 3.5))
    b.final_read()
    return b, ["10 back-to-back blocks at Eb/N0 4.0 dB and 6 with earlier-stage extrinsic values at 3.5 dB,",
               "then the drain"]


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


def case_malformed(rng, phase_window=False):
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
    comments = ["valid low inside a block, in_sob inside a block, a valid word without in_sob,",
                "a gap of 105, in_sob at a new phase during the drain; each followed by a new stream"]
    if phase_window:
        drop_edge_probes(b, rng, ebn0)
        comments += DROP_EDGE_TEXT
    b.final_read()
    return b, comments


# Edges of a drop in 1.3, each ended by a ring read of its own, since with nothing
# else pending they change only the status. A dropped block counts as pending for
# the phase rule up to t + 5. A diagonal of the dropped block whose last chunk is
# read in t + 1 is decoded, and one whose last chunk is read in t + 2 is not; its
# block is picked so that the diagonal fails, which only the status shows.
PHASE_WINDOW_WORD = 40
DIAGONAL_EDGE_WORDS = (119, 120)
DIAGONAL_DECIDED = 300
DROP_EDGE_TEXT = ["release 1.3, each part after a ring read: a lone block with in_valid low at word 40 (cycle t)",
                  "and an in_sob at a new phase in t + 5 (bad_phase); the same with the in_sob in t + 6 (no",
                  "bad_phase); a lone block whose diagonal (n, 0) fails, with in_valid low at word 119 (last read",
                  "of that diagonal in t + 2: not decoded) and at word 120 (in t + 1: decode_fail)"]


def drop_edge_probes(b, rng, ebn0):
    for delay in (5, 6):
        b.drain()
        b.idle(1)
        b.ring_read()
        b.idle(stage.RING_QUIET)
        b.block(noisy_words(rng, 1, ebn0)[0], 0, PHASE_WINDOW_WORD)
        assert (PHASE_WINDOW_WORD + delay) % 4
        b.idle(delay)
        b.block(noisy_words(rng, 1, ebn0)[0])

    failing = failing_first_diagonal(rng, ebn0)
    b.drain()
    for word in DIAGONAL_EDGE_WORDS:
        b.idle(1)
        b.ring_read()
        b.idle(stage.RING_QUIET)
        b.block(failing, 0, word)
        b.idle(DIAGONAL_DECIDED)


def first_diagonal_fails(words, word):
    probe = Builder()
    probe.block(words, 0, word)
    probe.idle(DIAGONAL_DECIDED)
    result = stage.run(probe.lines, NLRP, version="1.3")
    return any(bit == stage.DECODE_FAIL for _, bit in result.events)


def failing_first_diagonal(rng, ebn0):
    """A block of a stream, sent alone: its diagonal (n, 0) reads known zeros in place
    of the history that its parity was set for. The first whose diagonal fails."""
    for words in noisy_words(rng, 100, ebn0)[6:]:
        if [first_diagonal_fails(words, word) for word in DIAGONAL_EDGE_WORDS] == [False, True]:
            return words
    raise AssertionError("no block whose diagonal (n, 0) fails")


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


def case_reset(rng, parked_input=False):
    b = Builder()
    first = noisy_words(rng, 10, 4.75)
    if parked_input:
        # parked_input set before the reset; the reply of the write that follows shows it
        b.ring_write(8, 3, 8, 3, 1)
        b.idle(stage.RING_QUIET)
        b.word(1, 1, stage.bytes_word(first[0][0]))
        b.idle(16)
    b.ring_write(4, 1, 12, 6)
    b.idle(stage.RING_QUIET)
    b.blocks(first[:9])
    b.block(first[9], 0, 47)

    # reset of 60 cycles while the source goes on sending
    length = 60
    b.reset(length)
    b.block(first[9], 47, 47 + length + 2, sob=False)

    # a new stream on the first accepted line, at the reset configuration
    b.blocks(noisy_words(rng, 3, 4.75))
    b.final_read()
    if parked_input:
        return b, ["park set, one valid word while parked, park cleared by the ring write 4 1 12 6 (reply 80),",
                   "10 blocks, reset of 60 cycles in block 9 while blocks 0 and 1 are sent,",
                   "3 blocks from the first accepted line at the reset configuration (read without 80)"]
    return b, ["ring write 4 1 12 6, 10 blocks, reset of 60 cycles in block 9 while blocks 0 and 1 are sent,",
               "3 blocks from the first accepted line at the reset configuration"]


def case_park_parked_input(rng):
    b = Builder()
    clocks = CLOCKS_1_1["park"]
    b.ring_write(8, 3, 8, 3, 1)
    words = noisy_words(rng, 3, 4.75)

    # in_sob and data with in_valid low while parked set nothing
    b.idle(PARKED_SOB_DELAY)
    for k in range(PARKED_SOB_CYCLES):
        b.word(0, 1, stage.bytes_word(words[0][k]))
    b.idle(stage.RING_QUIET - b.cycle)

    # one valid word in the cycle of a read's clear: not in that read, kept for the next
    read = b.cycle
    b.ring_read()
    b.idle(b.update_cycle(clocks) - b.cycle)
    b.word(1, 0, stage.bytes_word(words[0][1]))
    b.idle(read + stage.RING_QUIET - b.cycle)
    b.ring_read()
    b.idle(stage.RING_QUIET)

    # one valid word in the cycle before a read's clear: in that read, cleared for the next
    read = b.cycle
    b.ring_read()
    b.idle(b.update_cycle(clocks) - 1 - b.cycle)
    b.word(1, 1, stage.bytes_word(words[0][0]))
    b.idle(read + stage.RING_QUIET - b.cycle)
    b.ring_read()
    b.idle(stage.RING_QUIET)

    # blocks sent to a parked stage are ignored
    b.block(words[0])
    b.idle(16)

    # park cleared by a write with clear, which reports the block. A valid word with in_sob
    # in the cycle in which the core loads the write is still parked: it is dropped, and
    # its bit outlives the clear.
    write = b.cycle
    b.ring_write(8, 3, 8, 3, 0, 1)
    b.idle(b.update_cycle(clocks) - b.cycle)
    b.word(1, 1, stage.bytes_word(words[0][0]))
    b.idle(write + stage.RING_QUIET - b.cycle)

    # park set by a write with clear, which reports that word; one valid word in the
    # first cycle in which park is in force
    write = b.cycle
    b.ring_write(8, 3, 8, 3, 1, 1)
    b.idle(b.update_cycle(clocks) + 1 - b.cycle)
    b.word(1, 0, stage.bytes_word(words[0][1]))
    b.idle(write + stage.RING_QUIET - b.cycle)

    # park cleared by a write with clear, which reports that word; a new stream of
    # 2 blocks whose in_sob is in the first unparked cycle
    b.ring_write(8, 3, 8, 3, 0, 1)
    b.idle(b.update_cycle(clocks) + 1 - b.cycle)
    b.blocks(words[1:3])
    b.final_read()
    return b, ["park set; in_sob with in_valid low (read 00); a valid word in the core cycle of that read's",
               "clear (next read 80); a valid word in the cycle before the next read's clear (that read 80,",
               "next 00); a block that the parked stage ignores; park cleared by a write with clear (reply 80)",
               "and a valid word with in_sob in the core cycle of that write (next reply 80); park set by a",
               "write with clear and a valid word in the first parked cycle (next reply 80); park cleared by a",
               "write with clear and a new stream of 2 blocks from the first unparked cycle (read without 80)"]


def case_decode(rng):
    b = Builder()
    # ext_row = 0, so the diagonal engine sees R = ch; alpha_diag 16 passes delta unscaled
    b.ring_write(0, 0, DECODE_ALPHA, DECODE_BETA)
    b.idle(stage.RING_QUIET)

    # Gaps of 100 after blocks 10 and 11 make row 0, column chunk 13 (bank 1) of
    # blocks 7 to 10 late by 29 cycles: its diagonal read comes 41 cycles before its
    # output read, with no write between them.
    gaps = [0] * (DECODE_BLOCKS - 1)
    gaps[DECODE_BLOCKS - 6] = 100
    gaps[DECODE_BLOCKS - 5] = 100
    b.blocks(decode_blocks(rng, DECODE_BLOCKS), gaps)
    b.final_read()
    return b, ["ring write 0 0 16 3 (ext_row 0), 16 blocks whose 128 diagonals hold chosen words:",
               "the four LRPs in the upper half of one chunk in every rank order, later candidates",
               "with smaller metrics, equal metrics, 2 to 4 distinct candidates; gaps of 100 after blocks 10 and 11"]


# Release 1.3 case
#
# From 1.3 an abort that keeps the bank phase drops only the block cut short. The
# keep_whole case feeds the stage two kinds of input. The upstream part is what a
# stage of the released function (1.1) sends after an abort, a reset or a park
# there: every block that arrives whole must come out. The random part holds
# aborts of every kind at the stage's own input.
#
# The sign-off bench takes at most 12 runs, so both parts share one run.

UPSTREAM_EBN0 = 5.0
UPSTREAM_BLOCKS = 30

# Idle cycles after a segment: a stream end at both stages, and the same bank phase
# for the next segment, so that no segment aborts the drain of the one before
UPSTREAM_SPACING = 148

# the specification's shortest reset
MINIMUM_RESET = 60


def upstream_bad_valid(b, words, cut=20, after=9):
    b.blocks(words[:cut])
    b.block(words[cut], 0, 57)
    b.idle(1)
    b.block(words[cut], 58, code.WORDS, sob=False)
    b.blocks(words[cut + 1:cut + 1 + after])


def upstream_sob_inside(b, words, cut=20, after=9):
    b.blocks(words[:cut])
    b.block(words[cut], 0, 80)
    b.blocks(words[cut + 1:cut + 1 + after])


def upstream_stray_word(b, words, cut=12, after=8, before=723, behind=1600):
    b.blocks(words[:cut])
    b.idle(before)
    b.word(1, 0, stage.bytes_word(words[cut][0]))
    b.idle(behind)
    b.blocks(words[cut:cut + after])


def upstream_phase_change(b, words, cut=20, after=10):
    b.blocks(words[:cut])
    b.idle(79)
    b.blocks(words[cut:cut + after])


def upstream_reset(b, words, cut=20, word=7):
    b.blocks(words[:cut])
    b.block(words[cut], 0, word)
    b.reset(MINIMUM_RESET)
    b.block(words[cut], word, code.WORDS, sob=False)


def upstream_park(b, words, cut=20, after=9):
    b.blocks(words[:cut])
    b.block(words[cut], 0, 40)
    b.ring_write(8, 3, 8, 3, 1)
    b.block(words[cut], 40, code.WORDS, sob=False)
    b.idle(200)
    b.ring_write(8, 3, 8, 3, 0)
    b.idle(100)
    b.blocks(words[cut + 1:cut + 1 + after])


# Segment, its description, and whole blocks sent by stages 1, 2 and 3 of release 1.1
# for the 30 blocks of the full example
UPSTREAM = {
    "bad_valid": (upstream_bad_valid, "in_valid low at block 20 word 57, words 58 to 127 without in_sob, 9 blocks",
                  (20, 12, 9)),
    "sob_inside": (upstream_sob_inside, "in_sob inside block 20 at word 80 at the stream's phase, 9 blocks",
                   (21, 12, 9)),
    "stray_word": (upstream_stray_word, "12 blocks, 723 idle, a valid word without in_sob, 1,600 idle, 8 blocks",
                   (17, 8, 8)),
    "phase_change": (upstream_phase_change, "20 blocks, a gap of 79, 10 blocks at a new phase",
                     (22, 13, 10)),
    "reset": (upstream_reset, "21 blocks, a reset of 60 cycles from block 20 word 7",
              (11, 3, 0)),
    "park": (upstream_park, "park set at block 20 word 40, cleared 200 cycles after the block, 9 blocks",
             (20, 12, 9)),
}

# The bad_valid example in full; the other triggers cut block 12 and send 2 more,
# which leaves 3 to 5 whole blocks pending at the next stage
SHORT_UPSTREAM = {
    "sob_inside": {"cut": 12, "after": 2},
    "stray_word": {"cut": 12, "after": 2, "before": 200, "behind": 200},
    "phase_change": {"cut": 12, "after": 2},
    "reset": {"cut": 12},
    "park": {"cut": 12, "after": 2},
}
SHORT_UPSTREAM_TEXT = {
    "sob_inside": "in_sob inside block 12 at word 80 at the stream's phase, 2 blocks",
    "stray_word": "12 blocks, 200 idle, a valid word without in_sob, 200 idle, 2 blocks",
    "phase_change": "12 blocks, a gap of 79, 2 blocks at a new phase",
    "reset": "13 blocks, a reset of 60 cycles from block 12 word 7",
    "park": "park set at block 12 word 40, cleared 200 cycles after the block, 2 blocks",
}


def whole_blocks(outputs):
    """Start cycles of the whole blocks in (cycle, sob, word) output lines."""
    sob_of = {cycle: sob for cycle, sob, _ in outputs}
    starts = []
    for cycle, sob, _ in outputs:
        rest = [sob_of.get(cycle + k) for k in range(1, code.WORDS)]
        if sob and all(value == 0 for value in rest):
            starts.append(cycle)
    return starts


def previous_stage_lines(lines, version="1.1"):
    """I lines of what a stage sends for these input lines, up to its last output word.
    Ring and reset lines act on that stage alone."""
    result = stage.run(lines, NLRP, check_ring=False, version=version)
    inputs = [line for line in lines if line[0] == "I"]
    return stage.next_stage_lines(inputs, result, stage.LATENCY + code.WORDS), result


def upstream_part(rng):
    """I lines of the previous stage's output for every upstream segment, the start
    cycles of its whole blocks, and one comment line for each segment."""
    first = Builder()
    comments = []
    for name in UPSTREAM:
        UPSTREAM[name][0](first, noisy_words(rng, UPSTREAM_BLOCKS, UPSTREAM_EBN0), **SHORT_UPSTREAM.get(name, {}))
        first.idle(UPSTREAM_SPACING)
        comments.append("  %s: %s" % (name, SHORT_UPSTREAM_TEXT.get(name, UPSTREAM[name][1])))
    lines, result = previous_stage_lines(first.lines)
    sent = whole_blocks(result.output_lines(len(lines)))
    return lines, sent, comments


# Random aborts. Each scene starts where the one before ended; the forced scenes
# hold the drop cases that the random ones may miss.
RANDOM_ABORT_EBN0 = 9.0
RANDOM_ABORT_FILL = 6

# Stim lines of a case, at most
CASE_LINES = 22000

# Idle cycles after which every earlier block has left the stage
DRAINED = stage.LATENCY + code.WORDS + 8


def cut_block(b, words, word):
    """Words 0 to word - 1 of a block; in_valid is low in the cycle after them."""
    b.block(words, 0, word)
    return b.cycle


def other_phase_delays(b, delays):
    """Those of the delays from now that put an in_sob off the phase of the last one."""
    return [delay for delay in delays if (b.cycle + delay - b.last_start) % 4]


def scene_whole(b, rng, source):
    for _ in range(int(rng.integers(1, 4))):
        b.block(next(source))


def scene_gap(b, rng, source):
    # mostly multiples of 4; others are a phase change
    b.idle(4 * int(rng.integers(0, 40)) + int(rng.choice([0, 0, 0, 1, 2, 3])))
    b.block(next(source))


def scene_stream_end(b, rng, source):
    b.idle(int(rng.integers(143, 600)))
    b.block(next(source))


def scene_valid_low(b, rng, source):
    cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
    b.idle(int(rng.integers(1, 12)))


def scene_valid_low_then_rest(b, rng, source):
    words = next(source)
    word = int(rng.integers(1, code.WORDS - 1))
    cut_block(b, words, word)
    b.idle(1)
    b.block(words, word + 1, code.WORDS, sob=False)


def scene_sob_same_phase(b, rng, source):
    cut_block(b, next(source), 4 * int(rng.integers(1, 32)))
    b.block(next(source))


def scene_sob_other_phase(b, rng, source):
    word = 4 * int(rng.integers(1, 31)) + int(rng.integers(1, 4))
    cut_block(b, next(source), word)
    b.block(next(source))


def scene_stray_word(b, rng, source):
    b.idle(int(rng.integers(0, 200)))
    b.word(1, 0, stage.bytes_word(next(source)[0]))
    b.idle(int(rng.integers(0, 200)))


def scene_drop_with_whole_pending(b, rng, source):
    scene_whole(b, rng, source)
    cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
    b.idle(int(rng.integers(4, 12)))


def scene_drop_then_sob(b, rng, source):
    # in_sob at the dropped block's phase in the first cycle that has it
    b.block(next(source))
    cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
    b.idle(1 + (b.last_start - b.cycle - 1) % 4)
    b.block(next(source))


def scene_drop_then_new_phase(b, rng, source):
    # in_sob at another phase 1 to 5 cycles after the drop (t + 1 to t + 5)
    b.block(next(source))
    cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
    b.idle(int(rng.choice(other_phase_delays(b, range(1, 6)))))
    b.block(next(source))


def scene_drop_back_to_back(b, rng, source):
    for _ in range(int(rng.integers(2, 4))):
        cut_block(b, next(source), 4 * int(rng.integers(1, 32)))
    cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
    b.idle(int(rng.integers(1, 12)))


def scene_drop_alone(b, rng, source):
    # The first block of a stream dropped with nothing else pending, then an in_sob at
    # another phase: a new stream from t + 6, and once that block is dropped too, a
    # phase abort up to t + 5.
    for delays in (range(6, 10), range(1, 6)):
        cut_block(b, next(source), int(rng.integers(1, code.WORDS)))
        b.idle(int(rng.choice(other_phase_delays(b, delays))))
    b.block(next(source))


RANDOM_SCENES = [scene_whole] * 4 + [scene_gap, scene_stream_end, scene_valid_low, scene_valid_low_then_rest,
                                     scene_sob_same_phase, scene_sob_other_phase, scene_stray_word]
FORCED_SCENES = [scene_drop_with_whole_pending, scene_drop_then_sob, scene_drop_then_new_phase,
                 scene_drop_back_to_back, scene_sob_same_phase, scene_sob_other_phase, scene_stray_word]


def drop_cases(result):
    """Counts of the drop cases in a 1.3 run."""
    blocks = sorted(((block.start, block, stream) for stream in result.streams for block in stream.blocks),
                    key=lambda entry: entry[0])
    phase_aborts = [cycle for cycle, bit in result.events if bit == stage.BAD_PHASE]
    counts = {"drops": 0, "with_whole_pending": 0, "first_of_stream": 0, "same_phase_sob_at_once": 0,
              "new_phase_within_t5": 0, "new_phase_within_t5_alone": 0, "new_phase_after_t5_alone": 0,
              "back_to_back": 0}
    for index, (_, block, stream) in enumerate(blocks):
        t = block.dropped
        if t is None:
            continue
        counts["drops"] += 1
        whole = [other for _, other, owner in blocks
                 if other.dropped is None and other.start < t <= other.output_end()
                 and (owner.access_cut is None or t <= owner.access_cut)]
        later = [other for start, other, _ in blocks[index + 1:] if start >= t]
        counts["with_whole_pending"] += bool(whole)
        counts["first_of_stream"] += block is stream.blocks[0]
        counts["same_phase_sob_at_once"] += bool(later) and later[0].start - t <= 4 and \
            later[0].start % 4 == stream.phase
        in_window = any(t < cycle <= t + 5 for cycle in phase_aborts)
        counts["new_phase_within_t5"] += in_window
        counts["new_phase_within_t5_alone"] += in_window and not whole
        counts["new_phase_after_t5_alone"] += bool(later) and not whole and 6 <= later[0].start - t <= 9 and \
            later[0].start % 4 != stream.phase and later[0].start not in phase_aborts
        counts["back_to_back"] += bool(later) and later[0].dropped is not None and later[0].start - t <= 4
    return counts


def case_keep_whole(rng):
    b = Builder()

    # random part; it starts with nothing pending, for the drop of a lone block
    source = iter(noisy_words(rng, 80, RANDOM_ABORT_EBN0))
    scenes = FORCED_SCENES + [RANDOM_SCENES[i] for i in rng.integers(0, len(RANDOM_SCENES), RANDOM_ABORT_FILL)]
    b.idle(8)
    scene_drop_alone(b, rng, source)
    for index in rng.permutation(len(scenes)):
        scenes[index](b, rng, source)

    # upstream part, after the random part has drained; its input starts idle for L cycles
    lines, sent, segments = upstream_part(rng)
    b.idle(DRAINED - stage.LATENCY)
    offset = b.cycle
    for line in lines:
        b.word(*line[1:])
    b.last_start = offset + max(sent)
    b.final_read()
    assert len(b.lines) <= CASE_LINES

    # every whole block of the previous stage leaves this one whole
    result = stage.run(b.lines, NLRP, version="1.3")
    upstream_window = [start for start in whole_blocks(result.output_lines())
                       if offset + stage.LATENCY <= start < offset + len(lines) + stage.LATENCY]
    assert upstream_window == [offset + start + stage.LATENCY for start in sent]
    counts = drop_cases(result)
    missing = [name for name, count in counts.items() if not count]
    assert not missing, "keep_whole misses " + ", ".join(missing)

    comments = ["random part: the drop of a lone block before an in_sob at a new phase at t + 6 to t + 9,",
                "the same for that block at t + 1 to t + 5, then %d scenes at Eb/N0 %.1f dB of in_valid low"
                % (len(scenes), RANDOM_ABORT_EBN0),
                "inside a block, in_sob inside a block at the stream's phase and at another, valid words",
                "without in_sob, gaps that change the phase and stream ends; drop cases:",
                ", ".join("%s %d" % item for item in list(counts.items())[:4]),
                ", ".join("%s %d" % item for item in list(counts.items())[4:]),
                "upstream part from line %d: the output of a release 1.1 stage (Eb/N0 %.1f dB at its input)"
                % (offset, UPSTREAM_EBN0),
                "for these segments, %d idle between them:" % UPSTREAM_SPACING]
    comments += segments
    comments.append("the stage sends all %d whole blocks of the upstream part" % len(sent))
    return b, comments


# Release 1.1 park case: the read's clear cycle follows the testbench's clocks at
# seed 1 and 1.0 ns, which the park run uses.
CLOCKS_1_1 = {"park": BenchClocks(seed=1, period_ns=1.0)}
PARKED_SOB_DELAY = 1000
PARKED_SOB_CYCLES = 64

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
    "decode": case_decode,
}

CASES_1_1 = dict(CASES, park=case_park_parked_input, reset=lambda rng: case_reset(rng, parked_input=True))
CASES_1_3 = dict(CASES_1_1, malformed=lambda rng: case_malformed(rng, phase_window=True), keep_whole=case_keep_whole)
VERSION_CASES = {"1.0": CASES, "1.1": CASES_1_1, "1.3": CASES_1_3}
VERSION_CLOCKS = {"1.0": {}, "1.1": CLOCKS_1_1, "1.3": CLOCKS_1_1}


# Generation

# Seed index of each case; a new case goes at the end so the others keep their data.
SEED_ORDER = ["gaps", "malformed", "park", "reset", "restart", "ring", "saturation", "stream_end", "workload",
              "decode", "keep_whole"]

def fill_status(lines, result, version):
    """Put the model's captured status into the R lines (bits 5:0, and 7 in 1.1) and,
    in 1.1, into the W lines as a seventh field."""
    captured = iter([status & STATUS_MASK[version] for _, _, status in result.captures])
    filled = []
    for line in lines:
        if line[0] == "R":
            filled.append(("R", next(captured)))
        elif line[0] == "W":
            status = next(captured)
            filled.append(line if version == "1.0" else line[:7] + (status,))
        else:
            filled.append(line)
    return filled


def generate(name, nlrp=NLRP, version="1.0"):
    rng = np.random.default_rng([SEED, SEED_ORDER.index(name)])
    builder, comments = VERSION_CASES[version][name](rng)
    clocks = VERSION_CLOCKS[version].get(name)
    result = stage.run(builder.lines, nlrp, version=version, clocks=clocks)
    lines = fill_status(builder.lines, result, version)

    # every expected word must lie inside the run
    if result.outputs and max(result.outputs) >= result.cycles:
        raise AssertionError("%s: output beyond the last line" % name)
    # The 1.3 malformed case fails one diagonal on purpose, in a part of its own
    # between two ring reads.
    if name == "malformed" and version != "1.3" and any(bit == stage.DECODE_FAIL for _, bit in result.events):
        raise AssertionError("malformed: a failing codeword makes the status depend on the abort timing")

    if version == "1.0":
        status = ", ".join("%02x" % line[1] for line in lines if line[0] == "R")
        header = comments + ["NLRP %d, seed %d, %d cycles, %d output words, status read %s"
                             % (nlrp, SEED, result.cycles, len(result.outputs), status)]
        return stim_text(lines, header), expect_text(result.output_lines(), ["case %s, NLRP %d" % (name, nlrp)])

    status = ", ".join("%s %02x" % (line[0], line[-1]) for line in lines if line[0] in ("W", "R"))
    header = comments + ["release %s, NLRP %d, seed %d, %d cycles, %d output words, ring status %s"
                         % (version, nlrp, SEED, result.cycles, len(result.outputs), status)]
    if clocks is not None:
        updates = ", ".join("%s %d in %d" % (kind, line_cycle, when) for line_cycle, when, kind in result.ring_lines)
        header.append("ring lines and the core cycles of their updates at +seed=%d, %.1f ns: %s"
                      % (clocks.seed, clocks.period_ps / 1000, updates))
    expect_header = ["case %s, NLRP %d, release %s" % (name, nlrp, version)]
    return stim_text(lines, header), expect_text(result.output_lines(), expect_header)


def write_cases(directory, names, nlrp, version):
    os.makedirs(directory, exist_ok=True)
    for name in names:
        stim, expect = generate(name, nlrp, version)
        with open(os.path.join(directory, name + ".stim"), "w") as handle:
            handle.write(stim)
        with open(os.path.join(directory, name + ".expect"), "w") as handle:
            handle.write(expect)
        print("%-12s %6d stim lines %6d expect lines" % (name, stim.count("\n"), expect.count("\n")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--version", choices=stage.VERSIONS, default="1.0")
    parser.add_argument("--output",
                        help="default tests/cases for 1.0, tests/cases/v1_1 for 1.1, tests/cases/v1_3 for 1.3")
    parser.add_argument("--nlrp", type=int, default=NLRP)
    parser.add_argument("cases", nargs="*", help="default: every case of the version")
    args = parser.parse_args()
    output = args.output or VERSION_DIRECTORY[args.version]
    if not args.cases:
        args.cases = sorted(VERSION_CASES[args.version])

    if not args.check:
        write_cases(output, args.cases, args.nlrp, args.version)
        return 0

    differ = []
    compared = 0
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, args.cases, args.nlrp, args.version)
        for name in args.cases:
            for suffix in (".stim", ".expect"):
                committed = os.path.join(output, name + suffix)
                fresh = os.path.join(scratch, name + suffix)
                compared += 1
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    differ.append(name + suffix)
    for name in differ:
        print("differs from the generator: " + name)
    if differ:
        print("%s vectors: %d of %d files differ" % (args.version, len(differ), compared))
    else:
        print("%s vectors: %d files equal" % (args.version, compared))
    print("FAIL" if differ else "PASS")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
