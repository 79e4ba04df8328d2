import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import pytest

import gen_ring_reset_cases
from sdfec import ring_reset
from sdfec.ring_reset import LOADED, LOST, RETURNED
from sdfec.stage import RESET_CONFIG

CLOCKS = ring_reset.Clocks()
UPDATE_EDGE = CLOCKS.ring_first_rise_ps + 5 * CLOCKS.ring_period_ps
WRITTEN = {"alpha_row": 20, "beta_row": 5, "alpha_diag": 5, "beta_diag": 1, "park": 1}
NEXT = {"alpha_row": 3, "beta_row": 2, "alpha_diag": 16, "beta_diag": 4, "park": 0}


def side(after_ps):
    return ring_reset.update_side(CLOCKS, UPDATE_EDGE, UPDATE_EDGE + after_ps)


def test_sides_at_bench_clocks():
    # clk rises 250 ps after the update edge, the core loads two edges later at 2,250 ps,
    # and SR takes the reply at the third ring_clk edge, 60,000 ps after the update edge.
    assert side(-250) == LOST
    assert side(2249) == LOST
    assert side(2251) == LOADED
    assert side(59999) == LOADED
    assert side(60001) == RETURNED


def test_reset_on_an_edge_is_refused():
    with pytest.raises(ValueError):
        side(2250)
    with pytest.raises(ValueError):
        side(60000)


def test_short_reset_is_refused():
    short = ring_reset.Clocks(reset_ps=50000)
    with pytest.raises(ValueError):
        ring_reset.update_side(short, UPDATE_EDGE, UPDATE_EDGE + 1000)


def test_alpha_above_16_is_stored_as_16():
    assert ring_reset.config_bits(WRITTEN) & 0x1F == 16
    assert ring_reset.host_frame(WRITTEN, 1, 0) & 0x1F == 20
    assert ring_reset.config_bits(RESET_CONFIG) == 0x6868


def test_state_before_the_reset_follows_the_side():
    lost = ring_reset.expect_run(CLOCKS, UPDATE_EDGE, UPDATE_EDGE + 1750, RESET_CONFIG, WRITTEN, NEXT)
    loaded = ring_reset.expect_run(CLOCKS, UPDATE_EDGE, UPDATE_EDGE + 2750, RESET_CONFIG, WRITTEN, NEXT)
    returned = ring_reset.expect_run(CLOCKS, UPDATE_EDGE, UPDATE_EDGE + 60750, RESET_CONFIG, WRITTEN, NEXT)
    assert lost.config_before == 0x6868
    assert loaded.config_before == returned.config_before == ring_reset.config_bits(WRITTEN)
    assert lost.sr_before == loaded.sr_before == ring_reset.host_frame(WRITTEN, 1, 0)
    assert returned.sr_before == 0x0201_25B0


def test_frames_after_the_reset_do_not_depend_on_the_side():
    frames = set()
    for after_ps in gen_ring_reset_cases.reset_offsets(CLOCKS):
        run = ring_reset.expect_run(CLOCKS, UPDATE_EDGE, UPDATE_EDGE + after_ps, RESET_CONFIG, WRITTEN, NEXT)
        frames.add((run.first_out, run.read_reply, run.write_reply, run.final_reply))
    assert frames == {(0, 0x0000_6868, 0x0200_9043, 0x0000_9043)}


def test_offsets_cover_the_round_trip():
    offsets = gen_ring_reset_cases.reset_offsets(CLOCKS)
    assert offsets[0] == -250
    assert offsets[-1] == 62750
    assert len(offsets) == 64
    assert [side(after_ps) for after_ps in offsets].count(LOADED) == 58


def test_committed_cases_are_current():
    with open(gen_ring_reset_cases.CASES_FILE) as committed:
        assert committed.read() == gen_ring_reset_cases.cases_text(CLOCKS, gen_ring_reset_cases.SEED)
