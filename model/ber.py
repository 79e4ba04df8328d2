#!/usr/bin/env python3
"""Decoded bit-error ratio of three chained stages over BPSK and AWGN."""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdfec import channel, code, stage  # noqa: E402
from sdfec.halfiter import nibble_value  # noqa: E402

STAGES = 3
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model", "ber.txt")


def hard_bits(words):
    total = nibble_value(words >> 4) + nibble_value(words & 15)
    return np.where(total < 0, 1, np.where(total > 0, 0, (words >> 7) & 1))


def run_stream(job):
    """Error counts of one stream: raw channel, then after each stage."""
    ebn0, seed, count, nlrp, scale = job
    rng = np.random.default_rng(seed)
    blocks, _ = code.encode_stream(rng, count)
    words = np.array([channel.block_words(channel.transmit(block, ebn0, rng, scale)) for block in blocks])

    # steady state only: the first blocks see known zeros, the last ones have late chunks
    counted = slice(code.SPAN, count - code.SPAN - 1)
    information = code.information_mask().reshape(code.WORDS, 16)
    sent = np.array(blocks)[counted].reshape(-1, code.WORDS, 16)[:, information]

    errors = [int((((words[counted] >> 7) & 1)[:, information] != sent).sum())]
    current = words
    for _ in range(STAGES):
        current, _ = stage.decode_back_to_back(current, nlrp)
        errors.append(int((hard_bits(current[counted])[:, information] != sent).sum()))
    return errors, sent.size


def measure(ebn0, seed, streams, count, nlrp, workers, scale):
    seeds = np.random.SeedSequence([seed, int(round(ebn0 * 1000))]).spawn(streams)
    jobs = [(ebn0, sequence, count, nlrp, scale) for sequence in seeds]
    totals = [0] * (STAGES + 1)
    bits = 0
    with ProcessPoolExecutor(max_workers=workers) as pool:
        for errors, size in pool.map(run_stream, jobs):
            totals = [a + b for a, b in zip(totals, errors)]
            bits += size
    return totals, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ebn0", default="4.5,5.0", help="Eb/N0 values in dB, comma-separated")
    parser.add_argument("--streams", type=int, default=40, help="streams for each Eb/N0")
    parser.add_argument("--blocks", type=int, default=100, help="blocks for each stream")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--nlrp", type=int, default=3)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--scale", type=float, default=channel.SCALE, help="quantization steps a unit amplitude")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    lines = ["command: " + " ".join(["python3", "model/ber.py"] + sys.argv[1:]),
             "seed: %d, NLRP %d, alpha 8/16, beta 3, quantization step 1/%g" % (args.seed, args.nlrp, args.scale),
             "counted: information bits of blocks %d to %d of each stream of %d blocks"
             % (code.SPAN, args.blocks - code.SPAN - 2, args.blocks),
             "",
             "%8s %12s %12s %12s %12s %12s" % ("Eb/N0", "bits", "channel", "stage 1", "stage 2", "stage 3")]
    start = time.time()
    for ebn0 in [float(value) for value in args.ebn0.split(",")]:
        totals, bits = measure(ebn0, args.seed, args.streams, args.blocks, args.nlrp, args.workers, args.scale)
        ratios = ["%12.3e" % (errors / bits) for errors in totals]
        lines.append("%5.2f dB %12d %s" % (ebn0, bits, " ".join(ratios)))
        lines.append("%8s %12s %s" % ("errors", "", " ".join("%12d" % errors for errors in totals)))
        print(lines[-2])
        print(lines[-1])
        sys.stdout.flush()
    lines.append("")
    lines.append("runtime: %.0f s with %d workers" % (time.time() - start, args.workers))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-1:]))


if __name__ == "__main__":
    main()
