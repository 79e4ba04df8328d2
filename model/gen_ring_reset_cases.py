#!/usr/bin/env python3
"""Runs of the ring reset testbench (tb/ring_reset/) with the expected state and frames."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdfec import ring_reset  # noqa: E402
from sdfec.stage import RESET_CONFIG  # noqa: E402

CASES_FILE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                          "cases", "ring_reset", "ring_reset.cases"))
SEED = 1207

# Runs past the reply's load into SR
RUNS_AFTER_REPLY = 3


def random_config(rng, park):
    return {
        "alpha_row": rng.randrange(32),
        "beta_row": rng.randrange(8),
        "alpha_diag": rng.randrange(32),
        "beta_diag": rng.randrange(8),
        "park": park,
    }


def config_unlike(rng, park, others):
    """A configuration whose stored bits differ from each of `others`."""
    excluded = {ring_reset.config_bits(config) for config in others}
    while True:
        config = random_config(rng, park)
        if ring_reset.config_bits(config) not in excluded:
            return config


def reset_offsets(clocks):
    """rst_n falls on a clk falling edge, from the last one before the update edge to
    the third after the reply's load into SR, one run for each clk cycle."""
    if clocks.ring_period_ps % clocks.clk_period_ps != 0:
        raise ValueError("every update edge must have the same clk phase")
    update_edge = clocks.ring_first_rise_ps
    half = clocks.clk_period_ps // 2
    first_fall = clocks.clk_rise_after(update_edge - clocks.clk_period_ps - half) + half
    first = first_fall - update_edge

    core_load = clocks.clk_rise_after(update_edge) + ring_reset.SYNC_FLOPS * clocks.clk_period_ps
    reply_load = clocks.ring_rise_after(core_load) + ring_reset.SYNC_FLOPS * clocks.ring_period_ps
    last = reply_load - update_edge + RUNS_AFTER_REPLY * clocks.clk_period_ps
    return list(range(first, last, clocks.clk_period_ps))


def cases_text(clocks, seed):
    rng = random.Random(seed)
    lines = [
        "# Ring reset runs, written by model/gen_ring_reset_cases.py (model/sdfec/ring_reset.py).",
        "# Not edited by hand: regenerate, and compare with --check.",
        "# C clk_period clk_first_rise ring_period ring_first_rise reset_length, all in ps",
        "C %d %d %d %d %d" % (clocks.clk_period_ps, clocks.clk_first_rise_ps, clocks.ring_period_ps,
                              clocks.ring_first_rise_ps, clocks.reset_ps),
        "# U run reset_after_ps side written_frame next_frame config_before sr_before status_before",
        "#   first_out read_reply write_reply final_reply (frames and values in hex)",
    ]

    in_force = dict(RESET_CONFIG)
    for run, offset in enumerate(reset_offsets(clocks)):
        written = config_unlike(rng, rng.randrange(2), [in_force, RESET_CONFIG])
        next_config = config_unlike(rng, 0, [RESET_CONFIG, written])
        update_edge = clocks.ring_first_rise_ps
        expected = ring_reset.expect_run(clocks, update_edge, update_edge + offset, in_force, written,
                                         next_config)
        lines.append("U %d %d %s %08x %08x %05x %08x %02x %08x %08x %08x %08x" % (
            run, offset, expected.side,
            ring_reset.host_frame(written, 1, 0), ring_reset.host_frame(next_config, 1, 1),
            expected.config_before, expected.sr_before, expected.status_before,
            expected.first_out, expected.read_reply, expected.write_reply, expected.final_reply))
        in_force = next_config
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    parser.add_argument("--output", default=CASES_FILE)
    arguments = parser.parse_args()

    text = cases_text(ring_reset.Clocks(), SEED)
    if arguments.check:
        with open(arguments.output) as committed:
            if committed.read() != text:
                print("%s differs from the model's output: run model/gen_ring_reset_cases.py" % arguments.output)
                return 1
        print("%s is up to date" % arguments.output)
        return 0

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(text)
    print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
