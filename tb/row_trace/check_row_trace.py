#!/usr/bin/env python3
"""Row-write test: compares the row writes that the stream control issued in one
bench run (the ROWWRITE lines of tb/row_trace/sdfec_row_trace.sv) with the bank
schedule that the specification gives for the model's blocks.

Specification, Bank schedule and Malformed input and abort: the row write of
block n's step k (k = 0 to 127) holds bank k mod 4 at address
{slot, k[6:4], k[3:2]} in address register cycle a + 67 + k, where a is the
port cycle of the block's word 0; no bank access of a dropped or cancelled
block takes place from port cycle t + 2 of its abort. The model (model/sdfec,
release 1.3) gives each block's a and its drop or cancel. A reset in cycle t
leaves the writes of cycles t and t + 1 open (the model allows them, and the
reset takes the request registers first); every other write is required, and
no other row write may happen. All writes of one block must name one slot,
and the next block takes the slot of a dropped block whose writes were seen
(Malformed input and abort), unless a reset or a cancel comes between.

Usage: check_row_trace.py --cases DIR --log LOG [--log LOG ...]
A log is named TEST.log or TEST,seed=N.log after its bench run. Exit status 0
when every log matches, 1 otherwise; a log without its line count, without
BENCH PASS or with an unread ROWWRITE line fails.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from sdfec import stage  # noqa: E402
from sdfec.bench_clocks import BenchClocks  # noqa: E402
from sdfec.stim import read_stim  # noqa: E402

NLRP = 3
VERSION = "1.3"
ROW_WRITE_OFFSET = 67
STEPS = 128

# The clocks with which the vectors of release 1.3 place ring updates (model/gen_vectors.py)
CASE_CLOCKS = {"park": BenchClocks(seed=1, period_ns=1.0)}

WRITE_LINE = re.compile(r"^ROWWRITE (-?\d+) ([0-3]) ([0-9a-f]{2})$")
COUNT_LINE = re.compile(r"^ROWWRITE lines (\d+)$")


def row_write(step, slot):
    """Bank and address of step k of a block in the given slot."""
    return step & 3, (slot << 5) | ((step >> 4) << 2) | ((step >> 2) & 3)


def expected_writes(lines, name):
    """Cycle -> (block key, step, required) for every row write that the model allows."""
    result = stage.run(lines, NLRP, version=VERSION, clocks=CASE_CLOCKS.get(name))
    resets = []
    t = 0
    for line in lines:
        if line[0] == "X":
            resets.append(t)
        elif line[0] == "I":
            t += 1
    optional = set()
    for reset in resets:
        optional.update((reset, reset + 1))

    writes = {}
    blocks = []
    for stream_index, stream in enumerate(result.streams):
        for block in stream.blocks:
            key = (stream_index, block.index, block.start)
            blocks.append((block.start, key, block.dropped))
            for step in range(STEPS):
                cycle = block.start + ROW_WRITE_OFFSET + step
                if not stream.access_allowed(cycle, block):
                    continue
                if cycle in writes:
                    raise AssertionError("model: two row writes in cycle %d" % cycle)
                writes[cycle] = (key, step, cycle not in optional)
    return writes, sorted(blocks), result.cycles, resets, result.streams


def read_log(path):
    """The row writes of one bench run: cycle -> (bank, address); and the run's verdict."""
    writes = {}
    problems = []
    count = None
    read = 0
    passed = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("ROWWRITE"):
                match = WRITE_LINE.match(text)
                if match:
                    read += 1
                    cycle = int(match.group(1))
                    if cycle in writes:
                        problems.append("line %d: two row writes in cycle %d" % (number, cycle))
                    writes[cycle] = (int(match.group(2)), int(match.group(3), 16))
                    continue
                match = COUNT_LINE.match(text)
                if match:
                    count = int(match.group(1))
                    continue
                problems.append("line %d: unread trace line %r" % (number, text))
            elif text.strip() == "BENCH PASS":
                passed = True
            elif "BENCH FAIL" in text or "%Error" in text:
                problems.append("line %d: %s" % (number, text.strip()))
    if count is None:
        problems.append("no ROWWRITE line count: the run did not end")
    elif count != read:
        problems.append("the run counted %d row writes, %d were read" % (count, read))
    if not passed:
        problems.append("no BENCH PASS line")
    return writes, problems


def check(cases, log):
    name = os.path.basename(log)
    if not name.endswith(".log"):
        return ["log %s: not named TEST.log" % log]
    test = name[:-4].split(",")[0]
    stim_path = os.path.join(cases, test + ".stim")
    if not os.path.isfile(stim_path):
        return ["no stimulus %s for %s" % (stim_path, log)]

    expected, blocks, cycles, resets, streams = expected_writes(read_stim(stim_path), test)
    seen, problems = read_log(log)

    slots = {}
    missing = []
    for cycle, (key, step, required) in sorted(expected.items()):
        if cycle not in seen:
            if required:
                missing.append(cycle)
            continue
        bank, address = seen[cycle]
        slot = address >> 5
        slots.setdefault(key, set()).add(slot)
        want = row_write(step, slot)
        if (bank, address) != want:
            problems.append("cycle %d: row write to bank %d at %02x, the schedule gives bank %d at %02x "
                            "(step %d of the block from cycle %d)" % (cycle, bank, address, want[0], want[1],
                                                                      step, key[2]))
    for cycle in missing[:10]:
        key, step, _ = expected[cycle]
        problems.append("cycle %d: no row write, the schedule gives step %d of the block from cycle %d"
                        % (cycle, step, key[2]))
    if len(missing) > 10:
        problems.append("%d more missing row writes" % (len(missing) - 10))

    extra = sorted(cycle for cycle in seen if cycle not in expected)
    for cycle in extra[:10]:
        bank, address = seen[cycle]
        problems.append("cycle %d: row write to bank %d at %02x (slot %d) where no block may write" %
                        (cycle, bank, address, address >> 5))
    if len(extra) > 10:
        problems.append("%d more row writes where no block may write" % (len(extra) - 10))

    for key, used in sorted(slots.items()):
        if len(used) > 1:
            problems.append("block from cycle %d: row writes in slots %s" % (key[2], sorted(used)))

    # The next block takes a dropped block's slot, unless a reset or a cancel comes between
    reused = 0
    for (start, key, drop), (next_start, next_key, _) in zip(blocks, blocks[1:]):
        if drop is None or key not in slots or next_key not in slots:
            continue
        cut = streams[key[0]].access_cut
        if any(start <= reset <= next_start for reset in resets) or (cut is not None and cut <= next_start):
            continue
        reused += 1
        if slots[key] != slots[next_key]:
            problems.append("block from cycle %d, dropped in cycle %d, wrote slot %s; the next block, from cycle %d, "
                            "slot %s" % (start, drop, sorted(slots[key]), next_start, sorted(slots[next_key])))

    dropped = sum(1 for _, _, drop in blocks if drop is not None)
    print("%s: %d blocks (%d dropped, %d of whose slots the next block was seen to take), %d row writes "
          "expected (%d open at resets), %d seen, %d cycles" %
          (name, len(blocks), dropped, reused, len(expected), sum(1 for v in expected.values() if not v[2]),
           len(seen), cycles))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--cases", required=True, help="folder of the case's .stim files")
    parser.add_argument("--log", action="append", required=True, help="a bench run's log")
    args = parser.parse_args()

    failed = 0
    for log in args.log:
        if not os.path.isfile(log):
            problems = ["no log %s" % log]
        else:
            problems = check(args.cases, log)
        for problem in problems:
            print("ERROR %s: %s" % (os.path.basename(log), problem))
        if problems:
            failed += 1
    if failed:
        print("ROW TRACE FAIL: %d of %d runs" % (failed, len(args.log)))
        return 1
    print("ROW TRACE PASS: %d runs" % len(args.log))
    return 0


if __name__ == "__main__":
    sys.exit(main())
