"""Sample stream"""

import numpy as np

BLOCK_SAMPLES = 6656
SAMPLES_PER_BEAT = 4
BLOCK_BEATS = BLOCK_SAMPLES // SAMPLES_PER_BEAT

# values of the codes 00, 01, 10 and 11
CODE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)


def decode(codes):
    """Value of each 2-bit sign-and-magnitude code."""
    return CODE_VALUES[np.asarray(codes, dtype=np.int64) & 3]


def encode(values):
    """2-bit code of each value in -3, -1, +1, +3."""
    values = np.asarray(values, dtype=np.int64)
    if not np.isin(values, CODE_VALUES).all():
        raise ValueError("sample values must be -3, -1, +1 or +3")
    sign = (values < 0).astype(np.int64)
    magnitude = (np.abs(values) == 3).astype(np.int64)
    return (sign << 1) | magnitude


def unpack_beats(beats):
    """I and Q values of the samples carried by 16-bit beats, in stream order."""
    beats = np.asarray(beats, dtype=np.int64)
    shifts = SAMPLES_PER_BEAT * np.arange(SAMPLES_PER_BEAT)
    nibbles = ((beats[:, None] >> shifts) & 0xF).reshape(-1)
    return decode(nibbles), decode(nibbles >> 2)


def pack_beats(i_values, q_values):
    """16-bit beats carrying the samples, four to a beat."""
    nibbles = encode(i_values) | (encode(q_values) << 2)
    if nibbles.size % SAMPLES_PER_BEAT:
        raise ValueError("sample count must be a multiple of four")
    nibbles = nibbles.reshape(-1, SAMPLES_PER_BEAT)
    shifts = SAMPLES_PER_BEAT * np.arange(SAMPLES_PER_BEAT)
    return (nibbles << shifts).sum(axis=1)


def quantize(values, threshold):
    """2-bit values of real input: the sign, with magnitude 3 at or beyond the threshold."""
    values = np.asarray(values, dtype=np.float64)
    sign = np.where(values < 0, -1, 1)
    return sign * np.where(np.abs(values) >= threshold, 3, 1)
