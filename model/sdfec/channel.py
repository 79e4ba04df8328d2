"""BPSK over AWGN and 4-bit sign-magnitude quantization of the channel value."""

import numpy as np

from . import code

RATE = code.INFORMATION_BITS / 2048

# Quantization step of 1/6 of the BPSK amplitude: |y| = 1 maps to magnitude 6,
# and magnitude 7 holds |y| >= 7/6. Steps of 1/4 to 1/8 were tried at 4.5 and
# 4.75 dB, and 1/6 gave the fewest errors after three stages.
SCALE = 6.0


def noise_sigma(ebn0_db, rate=RATE):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def quantize(received, scale=SCALE):
    """Sign from the received value (also at magnitude 0), magnitude floor(|y| scale) up to 7."""
    magnitude = np.minimum(7, np.floor(np.abs(received) * scale)).astype(np.uint8)
    sign = (received < 0).astype(np.uint8)
    return (sign << 3) | magnitude


def transmit(bits, ebn0_db, rng, scale=SCALE):
    """ch nibbles for code bits sent as +1 (bit 0) and -1 (bit 1)."""
    bits = np.asarray(bits)
    symbols = 1.0 - 2.0 * bits
    received = symbols + noise_sigma(ebn0_db) * rng.standard_normal(bits.shape)
    return quantize(received, scale)


def block_words(channel_block):
    """Block of ch nibbles (8, 16, 16) to 128 input words of bytes (128, 16), ext 0."""
    return (np.asarray(channel_block, dtype=np.uint8).reshape(128, 16) << 4).astype(np.uint8)
