"""Synthetic signal"""

import numpy as np

from .lane import CHIP, CODE_CHIPS, MODE_CBOC, PHASE_MASK, clamp_rate, replica
from .samples import BLOCK_SAMPLES, quantize


def replica_signal(code, state, frequency, rate, count=BLOCK_SAMPLES):
    """Complex prompt CBOC replica on the channel's carrier, peak amplitude one.

    The carrier turns the opposite way to the wipe-off, so a lane running the
    same state sees it at zero phase.
    """
    steps = np.arange(count, dtype=np.int64)
    phase = (state.phase + steps * frequency) & PHASE_MASK
    code_phase = state.fraction + steps * rate
    chip = (state.chip + (code_phase >> 32)) % CODE_CHIPS
    values = replica(np.asarray(code)[chip], code_phase % CHIP, MODE_CBOC, state.select)
    carrier = np.exp(2j * np.pi * phase / CHIP)
    return values / 25.0 * carrier


def synthesize_block(tracker, channels, amplitude, rng, threshold=1.0):
    """2-bit I and Q of one block: unit noise plus the replicas of some channels.

    Each replica follows the channel's state in the tracker's context memory,
    so call this before the tracker replays the block.
    """
    signal = np.zeros(BLOCK_SAMPLES, dtype=np.complex128)
    for channel in channels:
        state = tracker.state(channel)
        frequency, rate = tracker.rates(channel)
        code = tracker.codes[state.select]
        signal += amplitude * replica_signal(code, state, frequency, clamp_rate(rate))
    noise = rng.standard_normal(BLOCK_SAMPLES) + 1j * rng.standard_normal(BLOCK_SAMPLES)
    total = signal + noise
    return quantize(total.real, threshold), quantize(total.imag, threshold)
