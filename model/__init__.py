"""Marfa-CORR reference model"""

from .hexfile import read_hex, write_hex
from .host import HostMemory, control, host_program, identity
from .lane import ChannelState, clamp_rate, code_window, replica, run_pass, subcarrier_signs, wipe
from .samples import BLOCK_BEATS, BLOCK_SAMPLES, pack_beats, unpack_beats
from .signal import replica_signal, synthesize_block
from .spectral import SpectralMultiply, multiply, pack_fft, scale, spectra_words
from .tracking import (
    DumpBeat,
    Tracker,
    code_words,
    enable_registers,
    lane_config,
    rate_word,
    state_word,
)
