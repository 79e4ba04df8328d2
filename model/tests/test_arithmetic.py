import numpy as np
import pytest

from sdfec import gf
from sdfec.halfiter import (candidates, decode_values, extrinsic_value, half_iteration, hard_decode,
                            join_chunks, nibble_value, reliability, scaled_round, split_chunks, value_nibble)


def nibbles(values):
    return value_nibble(np.asarray(values))


def chunks_of(channel_values, extrinsic_values):
    return join_chunks(nibbles(channel_values), nibbles(extrinsic_values))


# Field

def test_field_basics():
    assert gf.locator(0) == 1
    assert gf.locator(1) == gf.EXP[254]
    assert gf.locator(255) == 0
    assert all(gf.position(gf.locator(q)) == q for q in range(255))
    assert all(gf.mul(a, gf.inverse(a)) == 1 for a in range(1, 256))


def test_quadratic_and_trace():
    for k in range(256):
        root = gf.solve_quadratic(k)
        if gf.trace(k):
            assert root is None
        else:
            assert gf.mul(root, root) ^ root == k


def test_horner_syndrome_matches_sum():
    rng = np.random.default_rng(1)
    bits = rng.integers(0, 2, 256)
    s1 = 0
    for j in range(16):
        s1 = gf.mul(s1, gf.EXP[16])
        for e in range(16):
            q = 16 * j + e
            if bits[q] and q != 255:
                s1 ^= gf.EXP[15 - e]
    direct = 0
    for q in range(255):
        if bits[q]:
            direct ^= gf.locator(q)
    assert s1 == direct


# Hard decoder, one case a table row

def syndromes_of(positions):
    s1 = 0
    s3 = 0
    for q in positions:
        s1 ^= gf.LOCATOR[q]
        s3 ^= gf.LOCATOR_CUBE[q]
    return s1, s3, len(positions) & 1


def test_hard_decoder_table():
    assert hard_decode(0, 0, 0) == (True, [])
    assert hard_decode(0, 0, 1) == (True, [255])
    assert hard_decode(0, 5, 0) == (False, [])
    assert hard_decode(0, 5, 1) == (False, [])

    s1, s3, _ = syndromes_of([37])
    assert hard_decode(s1, s3, 1) == (True, [37])
    assert hard_decode(s1, s3, 0) == (True, [37, 255])

    s1, s3, _ = syndromes_of([12, 200])
    assert hard_decode(s1, s3, 0) == (True, [12, 200])
    assert hard_decode(s1, s3, 1) == (False, [])

    # S3 != S1^3 with Tr(K) = 1
    s1 = 1
    s3 = next(value for value in range(256) if value != 1 and gf.trace(1 ^ gf.div(value, 1)) == 1)
    assert hard_decode(s1, s3, 0) == (False, [])
    assert hard_decode(s1, s3, 1) == (False, [])


def test_hard_decoder_every_pair():
    rng = np.random.default_rng(2)
    for _ in range(300):
        first, second = sorted(rng.choice(255, 2, replace=False))
        s1, s3, _ = syndromes_of([first, second])
        assert hard_decode(s1, s3, 0) == (True, [int(first), int(second)])


# Reliability

def test_hard_bit_at_zero_follows_channel_sign():
    channel = np.zeros(256, dtype=np.uint8)
    extrinsic = np.zeros(256, dtype=np.uint8)
    channel[0] = 0x8
    channel[1] = 0x9
    extrinsic[1] = 0x1
    channel[2] = 0x1
    extrinsic[2] = 0x9
    summary = reliability(join_chunks(channel, extrinsic), 4)
    assert summary["hard"][:3] == [1, 1, 0]
    assert summary["mag"][:3] == [0, 0, 0]


def test_lrp_ties_go_to_lower_position():
    values = [7] * 256
    for q in (200, 3, 90, 17, 250, 4):
        values[q] = 2
    values[100] = 1
    summary = reliability(chunks_of(values, [0] * 256), 4)
    assert summary["lrp_pos"] == [100, 3, 4, 17, 90]
    assert summary["lrp_mag"] == [1, 2, 2, 2, 2]

    summary = reliability(chunks_of([5] * 256, [0] * 256), 5)
    assert summary["lrp_pos"] == [0, 1, 2, 3, 4, 5]


def test_chunk_lanes():
    word = 0
    for lane in range(16):
        word |= ((lane & 15) << 4 | (15 - lane)) << (8 * lane)
    channel, extrinsic = split_chunks([word] + [0] * 15)
    assert list(channel[:16]) == list(range(16))
    assert list(extrinsic[:16]) == list(range(15, -1, -1))


# New extrinsic value

def test_review_r5_example():
    assert extrinsic_value(6, 0, 5, False, 1, 8, 3) == 1
    assert extrinsic_value(6, 0, 5, False, -1, 8, 3) == -1


def test_rounding_ties_away_from_zero():
    assert int(scaled_round(8, 1)) == 1
    assert int(scaled_round(8, -1)) == -1
    assert int(scaled_round(8, 3)) == 2
    assert int(scaled_round(8, -3)) == -2
    assert int(scaled_round(1, 8)) == 1
    assert int(scaled_round(1, 7)) == 0
    assert int(scaled_round(1, -7)) == 0
    assert int(scaled_round(16, 0)) == 0


def test_saturation_and_zero_sign():
    assert extrinsic_value(112, 0, 0, False, 1, 16, 3) == 7
    assert extrinsic_value(112, 0, 0, False, -1, 16, 3) == -7
    assert extrinsic_value(0, 0, 98, False, 1, 16, 3) == -7
    assert extrinsic_value(0, 0, 98, False, 1, 1, 3) == -6
    assert extrinsic_value(None, 0, 0, False, -1, 8, 7) == -7
    assert extrinsic_value(3, 0, 3, False, -1, 8, 3) == 0
    assert int(value_nibble(0)) == 0
    assert int(value_nibble(-7)) == 0xF
    assert int(nibble_value(0x8)) == 0


def weight_six_codeword(rng):
    """Four positions and two more that the two-error decoder returns: a weight-6 codeword."""
    while True:
        flipped = sorted(int(q) for q in rng.choice(254, 4, replace=False))
        valid, errors = hard_decode(*syndromes_of(flipped)[:2], 0)
        if valid and len(errors) == 2 and 255 not in errors and not set(errors) & set(flipped):
            return flipped, errors


def test_review_a1_case():
    """M_D = 0, four LRPs at 1, r_next 2, a competitor through x and y with |R| = 14."""
    rng = np.random.default_rng(11)
    for _ in range(200):
        flipped, (x, y) = weight_six_codeword(rng)
        taken = set(flipped) | {x, y}
        spare = next(q for q in range(254) if q not in taken)

        channel = [7] * 256
        extrinsic = [7] * 256
        for q in flipped:
            channel[q] = 1
            extrinsic[q] = 0
        channel[spare] = 2
        extrinsic[spare] = 0
        chunks = chunks_of(channel, extrinsic)

        summary = reliability(chunks, 4)
        table = candidates(summary, 4)
        assert summary["lrp_pos"][:4] == flipped and summary["lrp_mag"] == [1, 1, 1, 1, 2]
        assert table[0]["ok"] and table[0]["metric"] == 0
        assert table[15]["ok"] and table[15]["flips"] == taken and table[15]["metric"] == 8

        # the other candidates through x must not be cheaper than candidate 15
        others = [entry for entry in table[1:15] if entry["ok"] and x in entry["flips"]]
        if others:
            continue
        new_chunks, failed = half_iteration(chunks, 4, 8, 3)
        _, new_extrinsic = split_chunks(new_chunks)
        assert not failed
        assert int(nibble_value(new_extrinsic[x])) == 3
        assert int(nibble_value(new_extrinsic[y])) == 3

        # the plan's form d (M_c - M_D) - R would give the wrong sign
        assert int(scaled_round(8, 1 * (8 - 0) - 14)) == -3
        return
    pytest.fail("no A1 instance found")


def test_failed_codeword_sets_every_ext_to_zero():
    rng = np.random.default_rng(5)
    for _ in range(500):
        channel = rng.integers(0, 16, 256).astype(np.uint8)
        extrinsic = rng.integers(0, 16, 256).astype(np.uint8)
        new_extrinsic, failed = decode_values(channel, extrinsic, 3, 8, 3)
        if failed:
            assert not new_extrinsic.any()
            chunks, failed_again = half_iteration(join_chunks(channel, extrinsic), 3, 8, 3)
            ch_out, ext_out = split_chunks(chunks)
            assert failed_again and not ext_out.any() and (ch_out == channel).all()
            return
    pytest.fail("no failing codeword found")


def test_clean_codeword_without_competitor_gets_beta():
    channel = np.full(256, 7, np.uint8)
    extrinsic = np.zeros(256, np.uint8)
    new_extrinsic, failed = decode_values(channel, extrinsic, 4, 8, 3)
    assert not failed
    table = candidates(reliability(join_chunks(channel, extrinsic), 4), 4)
    touched = set()
    for entry in table:
        if entry["ok"]:
            touched |= entry["flips"]
    values = nibble_value(new_extrinsic)
    assert all(values[q] == 3 for q in range(256) if q not in touched)
    assert len(touched) < 256


@pytest.mark.parametrize("nlrp", [3, 4, 5])
def test_pattern_count_and_decision(nlrp):
    rng = np.random.default_rng(nlrp)
    channel = value_nibble(rng.integers(-7, 8, 256))
    summary = reliability(join_chunks(channel, np.zeros(256, np.uint8)), nlrp)
    table = candidates(summary, nlrp)
    assert len(table) == 2 ** nlrp
    assert len(summary["lrp_pos"]) == nlrp + 1
