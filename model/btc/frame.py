# Frame encoding, channel and top-level decoding

from dataclasses import dataclass

import numpy as np

from . import demap
from .bch import BCH_64_51, BCH_64_57
from .block import SIZE, decode_block

DIMENSIONS = SIZE * SIZE
BEATS = DIMENSIONS // 4
STREAM_BITS = 51 * 51 + 57 * 57 + 2 * DIMENSIONS
WORDS = (STREAM_BITS + 31) // 32
LEVEL_CODES = (BCH_64_51, BCH_64_57)


def product_encode(info, code):
    """Product codeword of a k x k information array; rows and columns are codewords."""
    info = np.asarray(info, dtype=np.uint8)
    k = code.k
    if info.shape != (k, k):
        raise ValueError(f"{code.name} product code takes {k} x {k} information bits")
    rows = np.array([code.encode(info[i]) for i in range(k)], dtype=np.uint8)
    block = np.array([code.encode(rows[:, j]) for j in range(SIZE)], dtype=np.uint8).T
    return block


@dataclass
class FrameBits:
    """Transmitted bits of one frame, each array 64 x 64 by (row, column)."""

    b1: np.ndarray
    b2: np.ndarray
    b3: np.ndarray
    b4: np.ndarray

    def labels(self):
        return (self.b1 + 2 * self.b2 + 4 * self.b3 + 8 * self.b4).astype(np.int64)


def random_frame(rng):
    """Encoded frame of random information bits."""
    info1 = rng.integers(0, 2, (BCH_64_51.k, BCH_64_51.k), dtype=np.uint8)
    info2 = rng.integers(0, 2, (BCH_64_57.k, BCH_64_57.k), dtype=np.uint8)
    b3 = rng.integers(0, 2, (SIZE, SIZE), dtype=np.uint8)
    b4 = rng.integers(0, 2, (SIZE, SIZE), dtype=np.uint8)
    return FrameBits(product_encode(info1, BCH_64_51), product_encode(info2, BCH_64_57), b3, b4)


def modulate(bits):
    """Noiseless samples of dimensions 0..4095."""
    return demap.point(bits.labels()).reshape(DIMENSIONS)


def add_noise(samples, sigma, rng):
    """Gaussian noise of sigma LSB, rounded and clamped to 8 bits."""
    noisy = np.asarray(samples, dtype=np.float64) + sigma * rng.standard_normal(len(samples))
    return np.clip(np.rint(noisy), -128, 127).astype(np.int64)


def pack_samples(samples):
    """smp_data of the 1,024 beats, dimension 4n+i in bits 8i+7:8i of beat n."""
    samples = np.asarray(samples, dtype=np.int64).reshape(BEATS, 4) & 0xFF
    words = np.zeros(BEATS, dtype=np.int64)
    for i in range(4):
        words |= samples[:, i] << (8 * i)
    return words


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    samples = np.stack([(words >> (8 * i)) & 0xFF for i in range(4)], axis=1).reshape(DIMENSIONS)
    return np.where(samples >= 128, samples - 256, samples)


def stream(d1, d2, b3, b4):
    """The 14,042 information bits of a frame in output order."""
    bits = []
    for row in range(SIZE):
        if row < BCH_64_51.k:
            bits.extend(int(v) for v in d1[row, :BCH_64_51.k])
        if row < BCH_64_57.k:
            bits.extend(int(v) for v in d2[row, :BCH_64_57.k])
        pairs = np.stack([b3[row], b4[row]], axis=1).reshape(2 * SIZE)
        bits.extend(int(v) for v in pairs)
    return bits


def pack_words(bits):
    """32-bit words, stream bit n in bit n mod 32 of word n / 32."""
    words = [0] * ((len(bits) + 31) // 32)
    for n, bit in enumerate(bits):
        words[n // 32] |= (bit & 1) << (n % 32)
    return words


def assemble(d1, d2, b3, b4):
    return pack_words(stream(d1, d2, b3, b4))


@dataclass
class FrameResult:
    samples: np.ndarray
    level1_channel: np.ndarray
    level2_channel: np.ndarray
    d1: np.ndarray
    d2: np.ndarray
    b3: np.ndarray
    b4: np.ndarray
    words: list


def decode_frame(samples, tables):
    """Decode one frame of 4,096 samples with a table set, as btc_top does."""
    samples = np.asarray(samples, dtype=np.int64)
    if samples.shape != (DIMENSIONS,) or samples.min() < -128 or samples.max() > 127:
        raise ValueError("a frame is 4,096 samples within -128..127")
    y = samples.reshape(SIZE, SIZE)

    # level 1
    level1_channel = demap.level1(y)
    alpha, beta, code = tables.level(0)
    d1 = decode_block(level1_channel, alpha, beta, code).decisions

    # level 2 from the full sample and b1
    level2_channel = demap.level2(y, d1)
    alpha, beta, code = tables.level(1)
    d2 = decode_block(level2_channel, alpha, beta, code).decisions

    # levels 3 and 4 from the stored sample
    b3, b4 = demap.slice_upper(demap.stored_sample(y), d1, d2)
    b3 = b3.astype(np.uint8)
    b4 = b4.astype(np.uint8)
    words = assemble(d1, d2, b3, b4)
    return FrameResult(samples, level1_channel, level2_channel, d1, d2, b3, b4, words)


def information_words(bits):
    """Words that a correct decoding of the frame sends."""
    return assemble(bits.b1, bits.b2, bits.b3, bits.b4)
