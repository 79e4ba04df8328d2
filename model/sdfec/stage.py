"""Port-level model of one stage and of a chain of stages."""

import numpy as np

from . import code
from .halfiter import decode_values

# Schedule constants
W = 67
S = 39
D = 70
LB = 1022
P_OUT = 4
LATENCY = W + LB + P_OUT
TOLERANCE = 142
E = 64

# Status bits
BAD_VALID = 0
BAD_SOB = 1
BAD_PHASE = 2
STREAM_END = 3
LATE_CHUNK = 4
DECODE_FAIL = 5
PARKED_INPUT = 7

# Releases: 1.1 adds the status bit parked_input, which 1.0 reads as 0. From 1.3 an
# abort that keeps the bank phase drops only the block cut short; 1.2 is 1.1's function.
VERSIONS = ("1.0", "1.1", "1.3")

RESET_CONFIG = {"alpha_row": 8, "beta_row": 3, "alpha_diag": 8, "beta_diag": 3, "park": 0}
KNOWN_ZERO = np.full(16, 0x77, dtype=np.uint8)

# Ring lines need this many quiet cycles after them
RING_QUIET = 2000


def word_bytes(value):
    return np.frombuffer(int(value).to_bytes(16, "little"), dtype=np.uint8).copy()


def bytes_word(lanes):
    return int.from_bytes(np.asarray(lanes, dtype=np.uint8).tobytes(), "little")


def ring_config(alpha_row, beta_row, alpha_diag, beta_diag, park):
    return {
        "alpha_row": min(alpha_row & 31, 16),
        "beta_row": beta_row & 7,
        "alpha_diag": min(alpha_diag & 31, 16),
        "beta_diag": beta_diag & 7,
        "park": park & 1,
    }


class Block:
    def __init__(self, start, config, index):
        self.start = start
        self.config = dict(config)
        self.index = index
        self.words = np.zeros((code.WORDS, 16), dtype=np.uint8)
        self.received = 0
        self.dropped = None

    def output_end(self):
        """Last cycle in which the block is pending; a dropped one counts up to t + 5."""
        if self.dropped is not None:
            return self.dropped + 5
        return self.start + LATENCY + code.WORDS - 1

    def row_complete(self, r):
        return self.received >= 16 * r + 16


class Stream:
    def __init__(self, phase):
        self.phase = phase
        self.blocks = []
        self.access_cut = None
        self.output_cut = None
        self.event_cut = None
        self.hold = None

    def cut(self, access, output, event=None):
        self.access_cut = access if self.access_cut is None else min(self.access_cut, access)
        self.output_cut = output if self.output_cut is None else min(self.output_cut, output)
        if event is not None:
            self.event_cut = event if self.event_cut is None else min(self.event_cut, event)

    def pending(self, t):
        """Blocks pending in cycle t: from in_sob to the last output word that is sent."""
        last = max(block.output_end() for block in self.blocks)
        if self.output_cut is not None:
            last = min(last, self.output_cut - 1)
        if self.hold is not None:
            last = max(last, self.hold)
        return self.blocks[0].start <= t <= last

    def held(self, t):
        """A block of the stream is in the block table in cycle t (none after a cancel)."""
        if self.access_cut is not None and t > self.access_cut:
            return False
        return any(block.start <= t <= block.output_end() for block in self.blocks if block.dropped is None)

    def access_allowed(self, cycle, block=None):
        if block is not None and block.dropped is not None and cycle >= block.dropped + 2:
            return False
        return self.access_cut is None or cycle < self.access_cut + 2


# Stream decoding

def decode_stream(stream, nlrp):
    """Output words (cycle, sob, lanes) and status events (cycle, bit) of one stream."""
    events = []
    outputs = []
    blocks = stream.blocks

    # row half-iteration
    row_out = []
    for block in blocks:
        words = block.words.copy()
        for r in range(code.ROWS):
            if not block.row_complete(r):
                continue
            lanes = block.words[16 * r:16 * r + 16].reshape(256)
            new_ext, failed = decode_values(lanes >> 4, lanes & 15, nlrp,
                                            block.config["alpha_row"], block.config["beta_row"])
            words[16 * r:16 * r + 16] = ((lanes & 0xF0) | new_ext).reshape(16, 16)
            if failed:
                events.append((block.start + W + 16 * r + 15, DECODE_FAIL))
        row_out.append(words)

    # diagonal half-iteration
    diag_out = [np.zeros((code.WORDS, 16), dtype=np.uint8) for _ in blocks]
    write_back = [[None] * code.WORDS for _ in blocks]
    for n, block in enumerate(blocks):
        for d in range(code.ROWS):
            first_read = block.start + W + S + 16 * d
            if not stream.access_allowed(first_read + 15, block):
                continue
            for column in range(4):
                if not block.row_complete((d + column) % code.ROWS):
                    raise AssertionError("diagonal read of a row that was never written")

            engine = np.zeros(256, dtype=np.uint8)
            for j in range(16):
                source, row, column = code.diagonal_chunk(n, d, j)
                if source < 0:
                    lanes = KNOWN_ZERO
                else:
                    lanes = row_out[source][16 * row + column]
                engine[16 * j:16 * j + 16] = code.rotate_read(lanes, j)

            new_ext, failed = decode_values(engine >> 4, engine & 15, nlrp,
                                            block.config["alpha_diag"], block.config["beta_diag"])
            if failed:
                events.append((first_read + 15 + E, DECODE_FAIL))
            engine = (engine & 0xF0) | new_ext

            for j in range(16):
                source, row, column = code.diagonal_chunk(n, d, j)
                when = first_read + D + j
                if source < 0 or not stream.access_allowed(when, block):
                    continue
                diag_out[source][16 * row + column] = code.rotate_write(engine[16 * j:16 * j + 16], j)
                write_back[source][16 * row + column] = when

    # output with the late-chunk rule
    for m, block in enumerate(blocks):
        if block.dropped is not None:
            continue
        for k in range(code.WORDS):
            cycle = block.start + LATENCY + k
            if stream.output_cut is not None and cycle >= stream.output_cut:
                continue
            if k >= block.received:
                raise AssertionError("output of a word that was never received")
            read = block.start + W + LB + k
            when = write_back[m][k]
            if when is not None and when < read:
                lanes = diag_out[m][k]
            else:
                lanes = row_out[m][k] & 0xF0
                events.append((cycle, LATE_CHUNK))
            outputs.append((cycle, 1 if k == 0 else 0, lanes))

    if stream.event_cut is not None:
        events = [event for event in events if event[0] < stream.event_cut]
    return outputs, events


# Port-level run

class Result:
    def __init__(self):
        self.outputs = {}
        self.events = []
        self.captures = []
        self.ring_lines = []
        self.cycles = 0
        self.streams = []

    def output_lines(self, cycles=None):
        """(cycle, sob, word) for every valid output cycle below cycles."""
        limit = self.cycles if cycles is None else cycles
        return [(t, sob, word) for t, (sob, word) in sorted(self.outputs.items()) if t < limit]

    def status(self):
        value = 0
        for _, bit in self.events:
            value |= 1 << bit
        return value


class RunState:
    def __init__(self, parked_input=False, keep_whole=False):
        self.parked_input = parked_input
        self.keep_whole = keep_whole
        self.config = dict(RESET_CONFIG)
        self.streams = []
        self.current = None
        self.block = None
        self.last_end = None
        self.events = []
        self.clears = []
        self.captures = []
        self.ring_lines = []
        self.ring_writes = []
        self.ignore_until = -1


def _newest_pending_phase(state, t):
    """Phase of the newest block pending in cycle t for the phase rule, None without one."""
    for stream in reversed(state.streams):
        if stream.pending(t):
            return stream.phase
    return None


def _abort(state, t, bit, keep_phase=True):
    """Abort in cycle t. Up to 1.1 every abort cancels every pending block. From 1.3 an
    abort that keeps the bank phase drops only the block cut short (none for a stray
    word), and the blocks received whole drain as at a stream end."""
    state.events.append((t, bit))
    if state.keep_whole and keep_phase:
        if any(stream.held(t) for stream in state.streams):
            for stream in state.streams:
                if stream.held(t):
                    stream.hold = t + 5
        if state.block is not None:
            state.block.dropped = t
    else:
        for stream in state.streams:
            if stream.pending(t):
                stream.cut(t, t + 6)
    state.current = None
    state.block = None


def _start_block(state, t, data, new_stream):
    if new_stream:
        state.current = Stream(t % 4)
        state.streams.append(state.current)
    block = Block(t, state.config, len(state.current.blocks))
    block.words[0] = word_bytes(data)
    block.received = 1
    state.current.blocks.append(block)
    state.block = block


def _ring(state, t, line):
    if line[0] == "W":
        _, alpha_row, beta_row, alpha_diag, beta_diag, park, clear = line[:7]
        was_parked = state.config["park"]
        state.config = ring_config(alpha_row, beta_row, alpha_diag, beta_diag, park)
        if was_parked and not state.config["park"]:
            state.current = None
        state.captures.append((t, "W"))
        state.ring_writes.append(t)
        if clear:
            state.clears.append(t)
    else:
        state.captures.append((t, "R"))
        state.clears.append(t)


def _reset(state, t, length):
    for stream in state.streams:
        stream.cut(t, t + 1, t)
    state.config = dict(RESET_CONFIG)
    state.current = None
    state.block = None
    state.ignore_until = t + length + 2
    state.clears.append(t)


def _cycle(state, t, valid, sob, data):
    if t < state.ignore_until:
        return
    if state.config["park"]:
        if valid and state.parked_input:
            state.events.append((t, PARKED_INPUT))
        valid = 0
        sob = 0

    # stream end after a gap over the tolerance
    if state.current is not None and state.block is None and t - state.last_end - 1 > TOLERANCE:
        state.events.append((t, STREAM_END))
        state.current = None

    if state.block is not None:
        block = state.block
        k = t - block.start
        if valid and sob:
            _abort(state, t, BAD_SOB, t % 4 == state.current.phase)
            _start_block(state, t, data, True)
        elif valid:
            block.words[k] = word_bytes(data)
            block.received += 1
            if k == code.WORDS - 1:
                state.block = None
                state.last_end = t
        else:
            _abort(state, t, BAD_VALID)
        return

    if valid and sob:
        if state.current is not None and (t - state.last_end - 1) % 4 == 0:
            _start_block(state, t, data, False)
            return
        if _newest_pending_phase(state, t) not in (None, t % 4):
            _abort(state, t, BAD_PHASE, False)
        _start_block(state, t, data, True)
    elif valid:
        _abort(state, t, BAD_SOB)


def _update_cycles(lines, clocks):
    """Core cycle of each ring line's update under the testbench's clocks."""
    line_cycles = []
    t = 0
    for line in lines:
        if line[0] == "X":
            raise ValueError("the testbench's clocks are not modelled across a reset line")
        if line[0] in ("W", "R"):
            line_cycles.append(t)
        elif line[0] == "I":
            t += 1
    return iter(clocks.update_cycles(line_cycles))


def run(lines, nlrp=4, check_ring=True, version="1.0", clocks=None):
    """Run stim lines ('I', v, s, data), ('W', ar, br, ad, bd, pk, cl), ('R', ...), ('X', n).

    A ring line acts in its own cycle. Given clocks (bench_clocks.BenchClocks), it
    acts in the core cycle in which the testbench's update reaches the core instead:
    the capture holds the events before that cycle, an event in that cycle outlives
    the clear, and a write takes effect from the next cycle."""
    if version not in VERSIONS:
        raise ValueError("unknown version %r" % (version,))
    state = RunState(parked_input=version != "1.0", keep_whole=version == "1.3")
    updates = _update_cycles(lines, clocks) if clocks is not None else None
    pending_ring = []
    timed_ring = []
    pending_reset = None
    t = 0
    valid_cycles = []
    for line in lines:
        kind = line[0]
        if kind == "X":
            pending_reset = line[1]
            continue
        if kind in ("W", "R"):
            pending_ring.append(line)
            continue
        if pending_reset is not None:
            _reset(state, t, pending_reset)
            pending_reset = None
        for ring_line in pending_ring:
            if updates is None:
                state.ring_lines.append((t, t, ring_line[0]))
                _ring(state, t, ring_line)
            else:
                timed_ring.append((next(updates), t, ring_line))
        pending_ring = []
        _, valid, sob, data = line
        if valid:
            valid_cycles.append(t)
        _cycle(state, t, valid, sob, data)

        # a timed update acts at the edge that ends its cycle
        while timed_ring and timed_ring[0][0] == t:
            when, line_cycle, ring_line = timed_ring.pop(0)
            state.ring_lines.append((line_cycle, when, ring_line[0]))
            _ring(state, when, ring_line)
        t += 1
    if timed_ring:
        raise AssertionError("ring update in cycle %d after the last line" % timed_ring[0][0])

    # a block still arriving when the lines end is cut there
    if state.block is not None:
        if state.keep_whole:
            state.block.dropped = t
        else:
            state.current.cut(t, t + 6)

    result = Result()
    result.cycles = t
    result.ring_lines = state.ring_lines
    result.streams = state.streams
    for stream in state.streams:
        outputs, events = decode_stream(stream, nlrp)
        for cycle, sob, lanes in outputs:
            if cycle in result.outputs:
                raise AssertionError("two streams send in cycle %d" % cycle)
            result.outputs[cycle] = (sob, bytes_word(lanes))
        state.events.extend(events)
    state.events.sort()
    result.events = state.events

    # captured status bytes
    for (when, kind), (line_cycle, _, _) in zip(state.captures, state.ring_lines):
        last_clear = max([c for c in state.clears if c < when], default=-1)
        status = 0
        for cycle, bit in state.events:
            if last_clear <= cycle < when:
                status |= 1 << bit
        result.captures.append((when, kind, status))
        if check_ring:
            _check_ring_placement(state, line_cycle, when, kind, valid_cycles)
    return result


def _check_ring_placement(state, line_cycle, when, kind, valid_cycles):
    """An untimed ring line needs quiet cycles after it. A timed one allows status
    events in its update cycle and the cycle before, whose outcome the clocks fix.
    A timed write also allows input and events from its update cycle on, since the
    clocks fix that the old configuration holds in that cycle and the new one after it."""
    timed = when != line_cycle
    boundary = {when - 1, when} if timed else set()
    first_after = when if timed and kind == "W" else line_cycle + RING_QUIET
    for stream in state.streams:
        if stream.pending(line_cycle) or stream.pending(when):
            raise AssertionError("ring line at cycle %d while a block is pending" % line_cycle)
    for cycle, _ in state.events:
        if line_cycle <= cycle < min(first_after, line_cycle + RING_QUIET) and cycle not in boundary:
            raise AssertionError("status event at %d within %d cycles of a ring line at %d"
                                 % (cycle, RING_QUIET, line_cycle))
    if kind == "W":
        for cycle in valid_cycles:
            if line_cycle <= cycle < min(first_after, line_cycle + RING_QUIET):
                raise AssertionError("input at %d within %d cycles of a ring write at %d"
                                     % (cycle, RING_QUIET, line_cycle))


# Chain of stages

def next_stage_lines(lines, result, extra=0):
    """Stim lines of the next stage: the previous output as input, ring and reset lines in place."""
    cycles = result.cycles + extra
    out = []
    t = 0
    for line in lines:
        if line[0] != "I":
            out.append(line)
            continue
        out.append(_output_line(result, t))
        t += 1
    while t < cycles:
        out.append(_output_line(result, t))
        t += 1
    return out


def _output_line(result, t):
    if t in result.outputs:
        sob, word = result.outputs[t]
        return ("I", 1, sob, word)
    return ("I", 0, 0, 0)


def chain(lines, stages=3, nlrp=4, version="1.0"):
    """Results of a chain of stages; stage k + 1 takes stage k's output unchanged."""
    results = []
    current = lines
    for stage in range(stages):
        result = run(current, nlrp, version=version)
        results.append(result)
        current = next_stage_lines(current, result, LATENCY + code.WORDS)
    return results


# Fast path for long back-to-back streams

def decode_back_to_back(input_blocks, nlrp=4, config=None):
    """Output words (count, 128, 16) of one stage over back-to-back blocks that end the stream."""
    config = dict(RESET_CONFIG if config is None else config)
    stream = Stream(0)
    for m, words in enumerate(input_blocks):
        block = Block(code.WORDS * m, config, m)
        block.words = np.asarray(words, dtype=np.uint8).copy()
        block.received = code.WORDS
        stream.blocks.append(block)
    outputs, events = decode_stream(stream, nlrp)
    result = np.zeros((len(input_blocks), code.WORDS, 16), dtype=np.uint8)
    for cycle, _, lanes in outputs:
        index = cycle - LATENCY
        result[index // code.WORDS, index % code.WORDS] = lanes
    return result, events
