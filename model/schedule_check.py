#!/usr/bin/env python3
"""Cycle-level check of the four bank access streams over back-to-back, gapped and restarted streams."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdfec import code  # noqa: E402

ORDER = {"Wr": 0, "Rd": 1, "Wd": 2, "Ro": 3}


class Schedule:
    def __init__(self, w=67, s=39, d=70, lb=1022, tolerance=142, slots=8):
        self.w = w
        self.s = s
        self.d = d
        self.lb = lb
        self.tolerance = tolerance
        self.slots = slots


class Scenario:
    """Streams as lists of block start cycles; a stream may end in an abort at a cycle."""

    def __init__(self, name):
        self.name = name
        self.streams = []

    def add_stream(self, starts, abort=None):
        self.streams.append({"starts": list(starts), "abort": abort})
        return self


def starts_from_gaps(first, gaps):
    starts = [first]
    for gap in gaps:
        starts.append(starts[-1] + code.WORDS + gap)
    return starts


# Access generation

def accesses(schedule, scenario):
    """Every bank access as (cycle, bank, address, kind, owner)."""
    blocks = []
    for number, stream in enumerate(scenario.streams):
        for index, start in enumerate(stream["starts"]):
            blocks.append((start, number, index))
    blocks.sort()
    slot = {}
    for counter, (start, number, index) in enumerate(blocks):
        slot[(number, index)] = counter % schedule.slots

    result = []
    for number, stream in enumerate(scenario.streams):
        starts = stream["starts"]
        abort = stream["abort"]

        def allowed(cycle):
            return abort is None or cycle < abort + 2

        for index, start in enumerate(starts):
            base = 32 * slot[(number, index)]

            # row writes of rows completed before an abort
            for k in range(code.WORDS):
                r, c = divmod(k, 16)
                if abort is not None and start + 16 * r + 15 >= abort:
                    continue
                result.append((start + schedule.w + k, c % 4, base + 4 * r + c // 4, "Wr", (number, index, r, c)))

            # output reads
            for k in range(code.WORDS):
                r, c = divmod(k, 16)
                cycle = start + schedule.w + schedule.lb + k
                if allowed(cycle) and (abort is None or start + k < abort):
                    result.append((cycle, c % 4, base + 4 * r + c // 4, "Ro", (number, index, r, c)))

            # diagonal reads and write-backs
            if abort is not None and start + code.WORDS > abort:
                complete_rows = max(0, (abort - start) // 16)
            else:
                complete_rows = code.ROWS
            for d in range(code.ROWS):
                closing_rows = [(d + c) % code.ROWS for c in range(4)]
                if any(row >= complete_rows for row in closing_rows) and not allowed(start + schedule.w + schedule.s + 16 * d + 15):
                    continue
                for j in range(16):
                    block, row, column = code.diagonal_chunk(index, d, j)
                    read = start + schedule.w + schedule.s + 16 * d + j
                    write = read + schedule.d
                    if block < 0:
                        if allowed(read):
                            result.append((read, column % 4, None, "Rd", None))
                        continue
                    address = 32 * slot[(number, block)] + 4 * row + column // 4
                    owner = (number, block, row, column)
                    if allowed(read):
                        result.append((read, column % 4, address, "Rd", owner))
                    if allowed(write) and allowed(start + schedule.w + schedule.s + 16 * d + 15):
                        result.append((write, column % 4, address, "Wd", owner))
    return result


# Checks

def check(schedule, scenario):
    """(violations, late chunks) of one scenario."""
    violations = []
    late = []
    events = accesses(schedule, scenario)

    # one access a bank a cycle, one access a stream a cycle
    per_bank = defaultdict(list)
    per_kind = defaultdict(list)
    for cycle, bank, address, kind, owner in events:
        per_bank[(cycle, bank)].append(kind)
        per_kind[(cycle, kind)].append(bank)
    for (cycle, bank), kinds in sorted(per_bank.items()):
        if len(kinds) > 1:
            violations.append("cycle %d bank %d serves %s" % (cycle, bank, "+".join(kinds)))
    for (cycle, kind), banks in sorted(per_kind.items()):
        if len(banks) > 1:
            violations.append("cycle %d stream %s accesses %d banks" % (cycle, kind, len(banks)))

    # order of accesses to every word
    per_address = defaultdict(list)
    for cycle, bank, address, kind, owner in events:
        if address is not None:
            per_address[(bank, address)].append((cycle, ORDER[kind], kind, owner))
    for key, sequence in per_address.items():
        sequence.sort()
        current = None
        done = set()
        for cycle, _, kind, owner in sequence:
            if kind == "Wr":
                current = owner
                done = {"Wr"}
                continue
            if current is None:
                violations.append("cycle %d %s of %s before any row write" % (cycle, kind, owner))
                continue
            if owner != current:
                violations.append("cycle %d %s of %s after word reuse by %s" % (cycle, kind, owner, current))
                continue
            if kind == "Rd" and "Wr" not in done:
                violations.append("cycle %d diagonal read of %s before its row write" % (cycle, owner))
            if kind == "Wd" and "Rd" not in done:
                violations.append("cycle %d write-back of %s before its diagonal read" % (cycle, owner))
            if kind == "Ro" and "Wd" not in done:
                late.append((cycle, owner))
            done.add(kind)

    # late chunks inside the tolerance are failures, unless the closing block never came
    for cycle, owner in late:
        number, index, r, c = owner
        stream = scenario.streams[number]
        p, _, _ = code.chunk_home(r, c)
        closer = index + p
        if closer >= len(stream["starts"]):
            continue
        if stream["abort"] is not None and stream["starts"][closer] + code.WORDS > stream["abort"]:
            continue
        starts = stream["starts"]
        gaps = [starts[i + 1] - starts[i] - code.WORDS for i in range(index, closer)]
        if sum(gaps) <= schedule.tolerance:
            violations.append("cycle %d late chunk %s with gap sum %d inside the tolerance" % (cycle, owner, sum(gaps)))
    return violations, late


# Scenarios of the specification

def scenarios(continue_odd_gap=False):
    result = []
    result.append(Scenario("back-to-back").add_stream(starts_from_gaps(0, [0] * 23)))
    result.append(Scenario("gaps 0 4 8 12").add_stream(starts_from_gaps(0, [0, 4, 8, 12] * 6)))
    result.append(Scenario("gaps 24 and 20, six-gap sum 140").add_stream(starts_from_gaps(0, [24, 24, 24, 24, 24, 20] * 4)))
    result.append(Scenario("single gap 140").add_stream(starts_from_gaps(0, [0] * 6 + [140] + [0] * 10)))
    result.append(Scenario("six-gap sum 144, past the tolerance").add_stream(starts_from_gaps(0, [24] * 18)))

    # new stream after a stream end while the old one drains
    first = starts_from_gaps(0, [0] * 9)
    second = starts_from_gaps(first[-1] + code.WORDS + 144, [0] * 12)
    result.append(Scenario("stream end, new stream while draining").add_stream(first).add_stream(second))

    # new stream at another phase after the old one has drained
    later = first[-1] + code.WORDS + 1093 + 10 + 1
    result.append(Scenario("new phase after drain").add_stream(first).add_stream(starts_from_gaps(later, [0] * 12)))

    # abort by in_sob inside a block
    old = starts_from_gaps(0, [0] * 11)
    t = old[-1] + 50
    result.append(Scenario("abort by in_sob inside a block").add_stream(old, abort=t).add_stream(starts_from_gaps(t, [0] * 12)))

    # gap of 6 cycles: an abort, or a continuation when that is asked for
    t = old[-1] + code.WORDS + 6
    if continue_odd_gap:
        result.append(Scenario("gap of 6 continued without abort").add_stream(old + starts_from_gaps(t, [0] * 12)))
    else:
        result.append(Scenario("abort by a gap of 6").add_stream(old, abort=t).add_stream(starts_from_gaps(t, [0] * 12)))

    # abort by valid low inside a block
    t = old[-1] + 77
    result.append(Scenario("abort by valid low").add_stream(old, abort=t).add_stream(starts_from_gaps(t + 9, [4] * 12)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--W", type=int, default=67, dest="w")
    parser.add_argument("--S", type=int, default=39, dest="s")
    parser.add_argument("--D", type=int, default=70, dest="d")
    parser.add_argument("--Lb", type=int, default=1022, dest="lb")
    parser.add_argument("--tolerance", type=int, default=142)
    parser.add_argument("--continue-odd-gap", action="store_true",
                        help="continue the stream after a gap of 6 cycles instead of aborting")
    args = parser.parse_args()
    schedule = Schedule(args.w, args.s, args.d, args.lb, args.tolerance)

    failed = 0
    for scenario in scenarios(args.continue_odd_gap):
        violations, late = check(schedule, scenario)
        print("%-40s violations %5d  late chunks %4d" % (scenario.name, len(violations), len(late)))
        for line in violations[:5]:
            print("    " + line)
        failed += len(violations)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
