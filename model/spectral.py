"""Spectral multiply"""

import numpy as np

FRAME_BEATS = 1024
FRAME_BINS = 2048
SPECTRA_WORDS = 256
BINS_PER_WORD = 8
PRODUCT_SHIFT = 4
PRODUCT_MIN = -(1 << 15)
PRODUCT_MAX = (1 << 15) - 1


def signed(values, bits):
    """Two's-complement value of unsigned fields."""
    values = np.asarray(values, dtype=np.int64)
    return values - ((values >> (bits - 1)) & 1) * (1 << bits)


def round_shift(values):
    """Divide by 16 and round to nearest, ties away from zero."""
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (PRODUCT_SHIFT - 1)
    magnitude = (np.abs(values) + half) >> PRODUCT_SHIFT
    return np.where(values < 0, -magnitude, magnitude)


def saturate(values):
    return np.clip(np.asarray(values, dtype=np.int64), PRODUCT_MIN, PRODUCT_MAX)


def scale(values):
    """A product part as it leaves: rounded by 2^-4 and saturated to 16 bits."""
    return saturate(round_shift(values))


def multiply(x_i, x_q, y_i, y_q):
    """Scaled real and imaginary parts of bins x times stored values y."""
    x_i, x_q, y_i, y_q = (np.asarray(part, dtype=np.int64) for part in (x_i, x_q, y_i, y_q))
    return scale(x_i * y_i - x_q * y_q), scale(x_i * y_q + x_q * y_i)


def pack_fft(bins):
    """48-bit fft_data of beats from bins of shape (beats, 2, 2) as (bin, I/Q)."""
    bins = np.asarray(bins, dtype=np.int64)
    if bins.min() < -2048 or bins.max() > 2047:
        raise ValueError("FFT bins are 12-bit")
    fields = bins.reshape(-1, 4) & 0xFFF
    shifts = np.array([0, 12, 24, 36], dtype=np.int64)
    return (fields << shifts).sum(axis=1)


def unpack_fft(data):
    """Bins of shape (beats, 2, 2) from 48-bit fft_data."""
    data = np.asarray(data, dtype=np.int64)
    shifts = np.array([0, 12, 24, 36], dtype=np.int64)
    return signed((data[:, None] >> shifts) & 0xFFF, 12).reshape(-1, 2, 2)


def pack_products(real, imaginary):
    """64-bit prod_data from the parts of shape (beats, 2) of bins 0 and 1."""
    real = np.asarray(real, dtype=np.int64) & 0xFFFF
    imaginary = np.asarray(imaginary, dtype=np.int64) & 0xFFFF
    return [
        int(r0) | (int(i0) << 16) | (int(r1) << 32) | (int(i1) << 48)
        for r0, i0, r1, i1 in zip(real[:, 0], imaginary[:, 0], real[:, 1], imaginary[:, 1])
    ]


def spectra_words(bins):
    """256 words of a bank from 2,048 stored values of shape (2048, 2) as I/Q."""
    bins = np.asarray(bins, dtype=np.int64)
    if bins.shape != (FRAME_BINS, 2):
        raise ValueError("a bank holds 2,048 bins")
    if bins.min() < -128 or bins.max() > 127:
        raise ValueError("stored values are 8-bit")
    fields = (bins & 0xFF).reshape(SPECTRA_WORDS, BINS_PER_WORD * 2)
    return [sum(int(field) << (8 * position) for position, field in enumerate(row)) for row in fields]


def spectra_bins(words):
    """Stored values of shape (2048, 2) from the 256 words of a bank."""
    rows = []
    for index, word in enumerate(words):
        if word is None:
            raise ValueError(f"spectra word {index} never written")
        rows.append([(word >> (8 * position)) & 0xFF for position in range(BINS_PER_WORD * 2)])
    return signed(np.array(rows, dtype=np.int64), 8).reshape(FRAME_BINS, 2)


class SpectralMultiply:
    """Counted FFT beats in, product beats out, with the bank sampled at each sof."""

    def __init__(self, banks):
        self.banks = [np.asarray(bank, dtype=np.int64) for bank in banks]

    def run(self, fft_data, fft_sof, bank_at_sof):
        """Product data and sof of counted beats.

        bank_at_sof lists CTRL.BANK as sampled at each sof beat in order. The
        stream must start with sof, because the specification defines no bank
        or bin count for beats ahead of the first frame.
        """
        bins = unpack_fft(fft_data)
        sof = np.asarray(fft_sof, dtype=bool)
        starts = np.flatnonzero(sof)
        if len(bins) and (len(starts) == 0 or starts[0] != 0):
            raise ValueError("the stream must start with sof")
        if len(starts) != len(bank_at_sof):
            raise ValueError("one bank value per sof")
        ends = list(starts[1:]) + [len(bins)]
        real = np.zeros((len(bins), 2), dtype=np.int64)
        imaginary = np.zeros((len(bins), 2), dtype=np.int64)
        for start, end, bank in zip(starts, ends, bank_at_sof):

            # look up the stored values by beat counter modulo 1,024
            beat = np.arange(end - start) % FRAME_BEATS
            index = 2 * beat[:, None] + np.arange(2)
            stored = self.banks[bank][index]
            x = bins[start:end]
            real[start:end], imaginary[start:end] = multiply(
                x[..., 0], x[..., 1], stored[..., 0], stored[..., 1]
            )
        return pack_products(real, imaginary), sof.copy()
