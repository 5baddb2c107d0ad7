"""Correlator lane"""

from dataclasses import dataclass

import numpy as np

PHASE_MASK = (1 << 32) - 1
CHIP = 1 << 32
CODE_CHIPS = 4092
WINDOW_CHIPS = 144
TAPS = 8
PROMPT_TAP = 4
RATE_LIMIT = 0x05555555
ACCUMULATOR_BITS = 24

COS = np.array([7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6], dtype=np.int64)
SIN = np.array([0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3], dtype=np.int64)

MODE_CBOC = 0
MODE_BOC11 = 1
MODE_BOC61 = 2
MODE_CBOC_ALIAS = 3
BOC11_AMPLITUDE = 19
BOC61_AMPLITUDE = 6


@dataclass
class ChannelState:
    """Carrier phase, chip fraction, chip index and code select of a channel."""

    phase: int
    fraction: int
    chip: int
    select: int


@dataclass
class PassResult:
    """Tap accumulators at the pass end and the finished state."""

    i: np.ndarray
    q: np.ndarray
    state: ChannelState


def clamp_rate(rate):
    """Code rate as the sequencer loads it into a lane."""
    return min(rate, RATE_LIMIT)


def tap_offsets(spacing):
    """Code phase offset of each tap from the prompt, for spacing code 0 to 3."""
    step = 1 << (30 - spacing)
    return (np.arange(TAPS, dtype=np.int64) - PROMPT_TAP) * step


def wipe(i_values, q_values, phase):
    """Carrier wipe-off with the 16-phase table addressed by phase bits 31:28."""
    index = (np.asarray(phase, dtype=np.int64) >> 28) & 0xF
    cos = COS[index]
    sin = SIN[index]
    return i_values * cos + q_values * sin, q_values * cos - i_values * sin


def subcarrier_signs(fraction):
    """BOC(1,1) and BOC(6,1) signs at a 32-bit chip fraction."""
    fraction = np.asarray(fraction, dtype=np.int64)
    boc11 = np.where(fraction < (1 << 31), 1, -1)
    boc61 = np.where(((12 * fraction) >> 32) & 1, -1, 1)
    return boc11, boc61


def mode_weights(modes, select):
    """BOC(1,1) and BOC(6,1) weights of taps in the given modes, for code select c."""
    modes = np.asarray(modes, dtype=np.int64)
    if ((modes < 0) | (modes > 3)).any():
        raise ValueError("tap modes are 0 to 3")
    phasing = -1 if select & 1 else 1
    boc11 = np.where(modes == MODE_BOC61, 0, BOC11_AMPLITUDE)
    boc61 = np.where(modes == MODE_BOC11, 0, phasing * BOC61_AMPLITUDE)
    return boc11, boc61


def replica(chip_bit, fraction, mode, select):
    """Replica value for a code bit, a tap fraction and a tap mode."""
    boc11_weight, boc61_weight = mode_weights(mode, select)
    boc11, boc61 = subcarrier_signs(fraction)
    chip = 1 - 2 * np.asarray(chip_bit, dtype=np.int64)
    return chip * (boc11_weight * boc11 + boc61_weight * boc61)


def code_window(code, chip):
    """The 144 window bits of a code for a pass starting at chip index n0."""
    code = np.asarray(code)
    return code[(chip - 1 + np.arange(WINDOW_CHIPS)) % CODE_CHIPS]


def tap_positions(code_phase, spacing):
    """Window bit index and fraction of every tap, from q * 2^32 + f."""
    total = np.asarray(code_phase, dtype=np.int64)[..., None] + tap_offsets(spacing)
    if (total < 0).any():
        raise AssertionError("tap position below the window")
    return total >> 32, total & PHASE_MASK


def check_accumulators(running):
    """Raise if any running sum leaves the 24-bit two's-complement range."""
    low = -(1 << (ACCUMULATOR_BITS - 1))
    high = (1 << (ACCUMULATOR_BITS - 1)) - 1
    if running.size and (running.min() < low or running.max() > high):
        raise OverflowError("accumulator leaves 24 bits within a pass")


def run_pass(code, state, frequency, rate, modes, spacing, i_samples, q_samples):
    """Run one channel over the samples of a pass.

    The rate is used as given, so the caller clamps it as the sequencer does.
    """
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    count = len(i_samples)
    steps = np.arange(count, dtype=np.int64)

    # wipe off the carrier
    phase = (state.phase + steps * frequency) & PHASE_MASK
    i_wiped, q_wiped = wipe(i_samples, q_samples, phase)

    # place the taps in the window
    code_phase = CHIP + state.fraction + steps * rate
    index, fraction = tap_positions(code_phase, spacing)
    if count and index.max() >= WINDOW_CHIPS:
        raise AssertionError("tap position beyond the 144-chip window")
    window = np.asarray(code_window(code, state.chip), dtype=np.int64)
    taps = replica(window[index], fraction, modes, state.select)

    # accumulate and check the range at every sample
    running_i = np.cumsum(taps * i_wiped[:, None], axis=0)
    running_q = np.cumsum(taps * q_wiped[:, None], axis=0)
    check_accumulators(running_i)
    check_accumulators(running_q)
    if count:
        final_i = running_i[-1].copy()
        final_q = running_q[-1].copy()
    else:
        final_i = np.zeros(TAPS, dtype=np.int64)
        final_q = np.zeros(TAPS, dtype=np.int64)

    # advance the state past the last sample
    total = state.fraction + count * rate
    finished = ChannelState(
        phase=(state.phase + count * frequency) & PHASE_MASK,
        fraction=total & PHASE_MASK,
        chip=(state.chip + (total >> 32)) % CODE_CHIPS,
        select=state.select,
    )
    return PassResult(final_i, final_q, finished)
