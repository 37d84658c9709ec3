# Demappers and slicer

import numpy as np

SOFT_LIMIT = 7


def level1(y):
    """Level-1 soft value of samples y (-128..127)."""
    y = np.asarray(y, dtype=np.int64)
    boundaries = 16 * np.arange(15) - 112
    distance = np.abs(y[..., None] - boundaries).min(axis=-1)
    bit = ((y + 128) >> 4) & 1
    magnitude = np.minimum(distance, SOFT_LIMIT)
    return np.where(bit == 1, -magnitude, magnitude)


def level2(y, b1):
    """Level-2 soft value of samples y given the level-1 decisions b1."""
    y = np.asarray(y, dtype=np.int64)
    b1 = np.asarray(b1, dtype=np.int64)
    boundaries = 16 * b1[..., None] - 104 + 32 * np.arange(7)
    distance = np.abs(y[..., None] - boundaries).min(axis=-1)
    k = np.clip((y - 16 * b1 + 136) >> 5, 0, 7)
    bit = k & 1
    magnitude = np.minimum(distance >> 1, SOFT_LIMIT)
    return np.where(bit == 1, -magnitude, magnitude)


def stored_sample(y):
    """Sample as the slicer sees it, {y[7:1], 0}."""
    return np.asarray(y, dtype=np.int64) & ~1


def slice_upper(y, b1, b2):
    """b3 and b4 of samples y given b1 and b2; thresholds go to the upper point."""
    y = np.asarray(y, dtype=np.int64)
    base = 16 * (np.asarray(b1, dtype=np.int64) + 2 * np.asarray(b2, dtype=np.int64)) - 88
    k = np.zeros(np.broadcast(y, base).shape, dtype=np.int64)
    for m in range(3):
        k += (y >= base + 64 * m)
    return k & 1, k >> 1


def point(label):
    """Sample value of the point with label x = b1 + 2 b2 + 4 b3 + 8 b4."""
    return 16 * np.asarray(label, dtype=np.int64) - 120
