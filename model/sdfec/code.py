"""Code geometry, syndromes and the encoder of the oblique product code."""

import numpy as np

from . import gf

ROWS = 8
COLUMNS = 16
LANES = 16
WORDS = ROWS * COLUMNS
SPAN = 6

# Row offsets of diagonal chunks 0 to 11
OFFSETS = [7, 0, 6, 1, 5, 2, 4, 3, 3, 4, 2, 5]
CLOSING_COLUMNS = [2, 3, 0, 1]


# Diagonal geometry

def diagonal_chunk(n, d, j):
    """(block, row, column chunk) of chunk j of diagonal (n, d)."""
    if j < 12:
        pair = j // 2
        block = n - SPAN + pair
        column = 14 - 2 * pair + (j % 2)
        row = (d + OFFSETS[j]) % ROWS
    else:
        block = n
        column = CLOSING_COLUMNS[j - 12]
        row = (d + column) % ROWS
    return block, row, column


def chunk_home(r, c):
    """(p, j, d): chunk (r, c) of block m lies on diagonal (m + p, d) as chunk j."""
    if c < 4:
        j = 12 + CLOSING_COLUMNS.index(c)
        return 0, j, (r - c) % ROWS
    p = c // 2 - 1
    j = 2 * (7 - c // 2) + (c % 2)
    return p, j, (r - OFFSETS[j]) % ROWS


def rotate_read(bank_chunk, j):
    """engine[e] = bank[(e - j) mod 16]"""
    return np.roll(bank_chunk, j)


def rotate_write(engine_chunk, j):
    """bank[l] = engine[(l + j) mod 16]"""
    return np.roll(engine_chunk, -j)


def row_parity_mask():
    mask = np.zeros((ROWS, COLUMNS, LANES), dtype=bool)
    mask[:, 14, 15] = True
    mask[:, 15, :] = True
    return mask


def diagonal_parity_mask():
    mask = np.zeros((ROWS, COLUMNS, LANES), dtype=bool)
    for d in range(ROWS):
        mask[d, 0, 1] = True
        mask[(d + 1) % ROWS, 1, :] = True
    return mask


def information_mask():
    return ~(row_parity_mask() | diagonal_parity_mask())


# Syndromes

def syndromes(bits):
    """(S1, S3, par) of a 256-bit word."""
    bits = np.asarray(bits, dtype=np.int64)
    s1 = 0
    s3 = 0
    for q in np.nonzero(bits[:255])[0]:
        s1 ^= gf.LOCATOR[q]
        s3 ^= gf.LOCATOR_CUBE[q]
    return s1, s3, int(bits.sum() & 1)


def is_codeword(bits):
    return syndromes(bits) == (0, 0, 0)


# Parity solution for positions 239 to 254 from S1 and S3

PARITY_POSITIONS = list(range(239, 255))


def _solution_table():
    columns = [gf.LOCATOR[q] | (gf.LOCATOR_CUBE[q] << 8) for q in PARITY_POSITIONS]

    # Gaussian elimination over GF(2): rows are (syndrome bits, parity pattern)
    rows = [(columns[i], 1 << i) for i in range(16)]
    basis = {}
    for value, pattern in rows:
        for bit in range(15, -1, -1):
            if not (value >> bit) & 1:
                continue
            if bit in basis:
                value ^= basis[bit][0]
                pattern ^= basis[bit][1]
            else:
                basis[bit] = (value, pattern)
                break
    if len(basis) != 16:
        raise RuntimeError("parity positions do not form an information set")

    # back substitution to unit vectors
    solution = {}
    for bit in sorted(basis):
        value, pattern = basis[bit]
        for lower in range(bit - 1, -1, -1):
            if (value >> lower) & 1:
                value ^= solution[lower][0]
                pattern ^= solution[lower][1]
        solution[bit] = (value, pattern)
    return [solution[bit][1] for bit in range(16)]


_UNIT_SOLUTION = _solution_table()


def set_parity(bits):
    """Overwrite positions 239 to 255 so that the word is a codeword."""
    bits = np.array(bits, dtype=np.uint8)
    bits[239:] = 0
    s1, s3, _ = syndromes(bits)
    target = s1 | (s3 << 8)
    pattern = 0
    for bit in range(16):
        if (target >> bit) & 1:
            pattern ^= _UNIT_SOLUTION[bit]
    for i, q in enumerate(PARITY_POSITIONS):
        bits[q] = (pattern >> i) & 1
    bits[255] = bits[:255].sum() & 1
    return bits


# Diagonal access on bit blocks of shape (8, 16, 16)

def diagonal_bits(blocks, n, d, zero_block=None):
    word = np.zeros(256, dtype=np.uint8)
    for j in range(16):
        block, row, column = diagonal_chunk(n, d, j)
        if block < 0:
            chunk = np.zeros(16, dtype=np.uint8)
        else:
            chunk = blocks[block][row, column]
        word[16 * j:16 * j + 16] = rotate_read(chunk, j)
    return word


def row_bits(block, r):
    return block[r].reshape(256)


# Encoder

def encode_block(blocks, information):
    """Append the block of these 1,776 information bits to the list of earlier blocks."""
    n = len(blocks)
    block = np.zeros((ROWS, COLUMNS, LANES), dtype=np.uint8)
    block[information_mask()] = information
    blocks.append(block)

    # diagonal parity of (n, 0) to (n, 7)
    for d in range(ROWS):
        word = set_parity(diagonal_bits(blocks, n, d))
        _, row, column = diagonal_chunk(n, d, 14)
        block[row, column, 1] = word[16 * 14 + 15]
        _, row, column = diagonal_chunk(n, d, 15)
        block[row, column] = rotate_write(word[240:256], 15)

    # row parity over the diagonal parity bits
    for r in range(ROWS):
        word = set_parity(block[r].reshape(256))
        block[r] = word.reshape(COLUMNS, LANES)
    return block


INFORMATION_BITS = int(information_mask().sum())


def encode_stream(rng, count):
    """count encoded blocks of a stream, with random information, and their information bits."""
    blocks = []
    information = []
    for _ in range(count):
        bits = rng.integers(0, 2, INFORMATION_BITS, dtype=np.uint8)
        encode_block(blocks, bits)
        information.append(bits)
    return blocks, information
