import numpy as np

from sdfec import code


def test_rate():
    assert code.INFORMATION_BITS == 1776
    assert code.row_parity_mask().sum() == 136
    assert code.diagonal_parity_mask().sum() == 136
    assert not (code.row_parity_mask() & code.diagonal_parity_mask()).any()


def test_every_chunk_on_one_diagonal():
    count = {}
    for n in range(12):
        for d in range(8):
            for j in range(16):
                key = code.diagonal_chunk(n, d, j)
                count[key] = count.get(key, 0) + 1
    for m in range(6, 12 - 6):
        for r in range(8):
            for c in range(16):
                assert count[(m, r, c)] == 1
                p, j, d = code.chunk_home(r, c)
                assert code.diagonal_chunk(m + p, d, j) == (m, r, c)


def test_row_and_diagonal_share_at_most_one_chunk():
    for d in range(8):
        chunks = [code.diagonal_chunk(6, d, j) for j in range(16)]
        rows = {}
        for block, row, _ in chunks:
            rows[(block, row)] = rows.get((block, row), 0) + 1
        assert max(rows.values()) == 1


def test_oldest_pair_rows():
    for d in range(8):
        assert code.diagonal_chunk(6, d, 0)[1] == (d - 1) % 8
        assert code.diagonal_chunk(6, d, 1)[1] == d


def test_encoded_stream_round_trip():
    rng = np.random.default_rng(3)
    blocks, information = code.encode_stream(rng, 9)
    mask = code.information_mask()
    for block, bits in zip(blocks, information):
        assert (block[mask] == bits).all()
        for r in range(8):
            assert code.is_codeword(code.row_bits(block, r))
    for n in range(9):
        for d in range(8):
            assert code.is_codeword(code.diagonal_bits(blocks, n, d))


def test_single_error_is_not_a_codeword():
    rng = np.random.default_rng(4)
    blocks, _ = code.encode_stream(rng, 1)
    word = code.row_bits(blocks[0], 2).copy()
    word[77] ^= 1
    assert not code.is_codeword(word)
