import numpy as np
import pytest

from sdfec import channel, code, stage
from sdfec.halfiter import nibble_value
from sdfec.stim import block_lines, idle_lines

L = stage.LATENCY


def noisy_words(count, ebn0, seed):
    rng = np.random.default_rng(seed)
    blocks, _ = code.encode_stream(rng, count)
    return blocks, [channel.block_words(channel.transmit(block, ebn0, rng)) for block in blocks]


def stream_lines(words, gaps=None):
    lines = []
    for index, block in enumerate(words):
        if index and gaps:
            lines += idle_lines(gaps[index - 1])
        lines += block_lines(block)
    return lines


def hard_bits(words):
    total = nibble_value(words >> 4) + nibble_value(words & 15)
    return np.where(total < 0, 1, np.where(total > 0, 0, (words >> 7) & 1))


def outputs_from(result, first, count):
    return [result.outputs.get(first + k) for k in range(count)]


@pytest.fixture(scope="module")
def noisy():
    return noisy_words(8, 4.6, 21)


def test_latency_and_sob(noisy):
    _, words = noisy
    result = stage.run(stream_lines(words[:2]) + idle_lines(1400))
    assert min(result.outputs) == L
    assert result.outputs[L][0] == 1
    assert sorted(result.outputs) == list(range(L, L + 256))
    assert sum(sob for sob, _ in result.outputs.values()) == 2
    status = result.status()
    assert status & (1 << stage.STREAM_END) and status & (1 << stage.LATE_CHUNK)


def test_port_model_matches_block_path(noisy):
    _, words = noisy
    result = stage.run(stream_lines(words) + idle_lines(1400))
    fast, _ = stage.decode_back_to_back(words)
    for m in range(len(words)):
        for k in range(128):
            assert result.outputs[L + 128 * m + k][1] == stage.bytes_word(fast[m, k])


def test_late_chunks_at_stream_end(noisy):
    _, words = noisy
    fast, events = stage.decode_back_to_back(words[:3])
    last = fast[2].reshape(8, 16, 16)
    assert not (last[:, 4:] & 0x0F).any()
    assert ((last[:, 4:] >> 4) == (words[2].reshape(8, 16, 16)[:, 4:] >> 4)).all()
    assert any(bit == stage.LATE_CHUNK for _, bit in events)


def test_gaps_keep_latency_and_values(noisy):
    _, words = noisy
    gaps = [8, 12, 8, 12, 8, 12, 8]
    result = stage.run(stream_lines(words, gaps) + idle_lines(1400))
    starts = [0]
    for gap in gaps:
        starts.append(starts[-1] + 128 + gap)
    assert sorted(result.outputs) == [start + L + k for start in starts for k in range(128)]
    assert not result.status() & (1 << stage.BAD_PHASE)


def test_new_stream_over_stale_slots_matches_fresh_run(noisy):
    _, words = noisy
    fresh = stage.run(stream_lines(words[4:7]) + idle_lines(1400))
    lines = stream_lines(words[:4]) + idle_lines(300) + stream_lines(words[4:7]) + idle_lines(1400)
    result = stage.run(lines)
    offset = 4 * 128 + 300
    for k in range(3 * 128):
        assert result.outputs[offset + L + k] == fresh.outputs[L + k]
    assert not result.status() & 0x7


def test_abort_cancels_old_words_from_t_plus_6(noisy):
    _, words = noisy
    # in_sob after a gap of 127 while block 0 is being sent
    lines = stream_lines(words) + idle_lines(127) + block_lines(words[0]) + idle_lines(1400)
    t_abort = 8 * 128 + 127
    result = stage.run(lines)
    old = [cycle for cycle in result.outputs if cycle < t_abort + L]
    assert max(old) == t_abort + 5
    assert result.status() & (1 << stage.BAD_PHASE)
    assert result.outputs[t_abort + L][0] == 1


def test_valid_low_inside_block(noisy):
    _, words = noisy
    lines = stream_lines(words[:2])
    lines[128 + 40] = ("I", 0, 0, 0)
    lines += idle_lines(1400)
    result = stage.run(lines)
    status = result.status()
    assert status & (1 << stage.BAD_VALID)
    assert status & (1 << stage.BAD_SOB)
    assert not result.outputs


def test_reset_mid_traffic(noisy):
    _, words = noisy
    fresh = stage.run(stream_lines(words[3:5]) + idle_lines(1400))
    lines = stream_lines(words[:3]) + idle_lines(900)
    i = len(lines)
    length = 64
    lines += [("X", length)] + idle_lines(length + 2) + stream_lines(words[3:5]) + idle_lines(1400)
    result = stage.run(lines)
    assert all(cycle <= i for cycle in result.outputs if cycle < i + length + 2 + L)
    start = i + length + 2
    for k in range(256):
        assert result.outputs[start + L + k] == fresh.outputs[L + k]


def test_input_during_reset_is_ignored(noisy):
    _, words = noisy
    lines = [("X", 60)] + stream_lines(words[:1]) + idle_lines(1400)
    result = stage.run(lines)
    # words 62 to 127 come without in_sob after the reset
    assert not result.outputs
    assert result.status() == 1 << stage.BAD_SOB


def test_park_ignores_input(noisy):
    _, words = noisy
    lines = [("W", 8, 3, 8, 3, 1, 0)] + idle_lines(2000) + stream_lines(words[:1]) + idle_lines(200)
    lines += [("W", 8, 3, 8, 3, 0, 0)] + idle_lines(2000) + stream_lines(words[:1]) + idle_lines(1400)
    result = stage.run(lines)
    assert min(result.outputs) == 2000 + 128 + 200 + 2000 + L
    assert result.status() & 0x7 == 0


def test_ring_config_and_capture(noisy):
    _, words = noisy
    base = stage.run(stream_lines(words[:1]) + idle_lines(1400))
    lines = [("W", 17, 3, 0, 7, 0, 0)] + idle_lines(2000) + stream_lines(words[:1]) + idle_lines(1400)
    lines += [("R", None)] + idle_lines(2000)
    result = stage.run(lines)
    assert result.captures[0][2] == 0
    assert result.captures[1][2] == base.status()
    assert stage.ring_config(17, 3, 0, 7, 0)["alpha_row"] == 16
    assert result.outputs[2000 + L + 0] != base.outputs[L]


def test_ring_line_while_pending_is_refused(noisy):
    _, words = noisy
    lines = stream_lines(words[:1]) + [("R", None)] + idle_lines(3000)
    with pytest.raises(AssertionError):
        stage.run(lines)


def test_three_stages_reduce_errors():
    blocks, words = noisy_words(14, 5.0, 8)
    mask = code.information_mask().reshape(128, 16)
    current = np.array(words)
    sent = np.array(blocks).reshape(-1, 128, 16)[6:8][:, mask]
    errors = [int((((current[6:8] >> 7) & 1)[:, mask] != sent).sum())]
    for _ in range(3):
        current, _ = stage.decode_back_to_back(current)
        errors.append(int((hard_bits(current[6:8])[:, mask] != sent).sum()))
    assert errors[3] < errors[0] / 4


def test_chain_takes_output_unchanged(noisy):
    _, words = noisy
    lines = stream_lines(words[:2]) + idle_lines(1400)
    results = stage.chain(lines, 2)
    first = results[0]
    second_lines = stage.next_stage_lines(lines, first, L + 128)
    direct = stage.run(second_lines)
    assert direct.outputs == results[1].outputs
    assert min(results[1].outputs) == 2 * L
