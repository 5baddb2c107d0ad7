"""Pass sequencer, contexts and dumps"""

from dataclasses import dataclass

import numpy as np

from .lane import CODE_CHIPS, TAPS, ChannelState, clamp_rate, run_pass
from .samples import BLOCK_BEATS, BLOCK_SAMPLES, unpack_beats

PASSES = 16
CODES = 32
CODE_WORD_CHIPS = 256
CODE_WORDS_PER_CODE = 16
CONTEXT_WORDS = 256
RATE_WORD_BASE = 160
WORD32 = (1 << 32) - 1


def state_word(state):
    """128-bit context word of a channel state."""
    if not 0 <= state.chip < CODE_CHIPS:
        raise ValueError("chip index above 4,091")
    if not 0 <= state.select < CODES:
        raise ValueError("code select above 31")
    return (
        (state.phase & WORD32)
        | ((state.fraction & WORD32) << 32)
        | (state.chip << 64)
        | (state.select << 76)
    )


def state_from_word(word):
    """Channel state held in a 128-bit context word."""
    state = ChannelState(
        phase=word & WORD32,
        fraction=(word >> 32) & WORD32,
        chip=(word >> 64) & 0xFFF,
        select=(word >> 76) & 0x1F,
    )
    if state.chip >= CODE_CHIPS:
        raise ValueError("chip index above 4,091 in a state word")
    return state


def rate_word_index(channel):
    return RATE_WORD_BASE + channel // 2


def rate_word(even, odd):
    """Rate word from the (w, r) pairs of an even and an odd channel."""
    return (
        (even[0] & WORD32)
        | ((even[1] & WORD32) << 32)
        | ((odd[0] & WORD32) << 64)
        | ((odd[1] & WORD32) << 96)
    )


def rates_from_word(word, channel):
    """Carrier word w and code rate r of a channel from its rate word."""
    shift = 64 * (channel & 1)
    return (word >> shift) & WORD32, (word >> (shift + 32)) & WORD32


def lane_config(modes, spacing):
    """LANE_CFG value for eight tap modes and a spacing code."""
    value = spacing << 16
    for tap, mode in enumerate(modes):
        value |= (mode & 3) << (2 * tap)
    return value


def split_lane_config(value):
    """Tap modes and spacing code of a LANE_CFG value."""
    modes = np.array([(value >> (2 * tap)) & 3 for tap in range(TAPS)], dtype=np.int64)
    return modes, (value >> 16) & 3


def code_words(codes):
    """Code memory image (512 words of 256 bits) from 32 codes of 4,092 chip bits."""
    codes = np.asarray(codes, dtype=np.uint8)
    if codes.shape != (CODES, CODE_CHIPS):
        raise ValueError("32 codes of 4,092 chips")
    padded = np.zeros((CODES, CODE_WORDS_PER_CODE * CODE_WORD_CHIPS), dtype=np.uint8)
    padded[:, :CODE_CHIPS] = codes
    packed = np.packbits(padded.reshape(-1, CODE_WORD_CHIPS), axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def codes_from_words(words):
    """32 codes of 4,092 chip bits from the code memory image."""
    rows = []
    for index, word in enumerate(words):
        if word is None:
            raise ValueError(f"code word {index} never written")
        rows.append(np.frombuffer(word.to_bytes(CODE_WORD_CHIPS // 8, "little"), dtype=np.uint8))
    bits = np.unpackbits(np.array(rows), axis=1, bitorder="little").astype(np.int64)
    return bits.reshape(CODES, -1)[:, :CODE_CHIPS]


def enables_from_registers(chan_en, channels):
    """Enable bit of every channel from the CHAN_EN registers."""
    return np.array([(chan_en[channel // 32] >> (channel % 32)) & 1 for channel in range(channels)], dtype=bool)


def enable_registers(enables):
    """CHAN_EN register values that set the given channel enables."""
    registers = [0] * ((len(enables) + 31) // 32)
    for channel, enabled in enumerate(enables):
        if enabled:
            registers[channel // 32] |= 1 << (channel % 32)
    return registers


@dataclass(frozen=True)
class DumpBeat:
    """One tap of one channel as it leaves on the dump port."""

    channel: int
    tap: int
    i: int
    q: int

    @property
    def last(self):
        return self.tap == TAPS - 1

    @property
    def tdata(self):
        return (self.i & WORD32) | ((self.q & WORD32) << 32)

    @property
    def tuser(self):
        return (self.channel << 3) | self.tap

    def word(self):
        """80-bit dump entry: tdata in bits 63:0, tuser in 74:64, tlast in 75."""
        return self.tdata | (self.tuser << 64) | (int(self.last) << 75)


class Tracker:
    """The tracking path from the context memory image, codes and host registers.

    The context image is updated in place by the write-back of every pass, so
    successive blocks carry their states over.
    """

    def __init__(self, lanes, codes, context, enables, lane_configs):
        if not 6 <= lanes <= 10:
            raise ValueError("LANES is 6 to 10")
        self.lanes = lanes
        self.codes = np.asarray(codes, dtype=np.int64)
        self.context = list(context) + [None] * (CONTEXT_WORDS - len(context))
        self.enables = np.asarray(enables, dtype=bool)
        self.lane_configs = list(lane_configs)
        self.pending_beats = np.zeros(0, dtype=np.int64)
        self.blocks = 0
        if self.enables.shape != (self.channels,):
            raise ValueError("one enable per channel")
        if len(self.lane_configs) != lanes:
            raise ValueError("one LANE_CFG value per lane")

    @property
    def channels(self):
        return PASSES * self.lanes

    def channel(self, pass_index, lane):
        return pass_index * self.lanes + lane

    def state(self, channel):
        word = self.context[channel]
        if word is None:
            raise ValueError(f"state word of channel {channel} never written")
        return state_from_word(word)

    def rates(self, channel):
        word = self.context[rate_word_index(channel)]
        if word is None:
            raise ValueError(f"rate word of channel {channel} never written")
        return rates_from_word(word, channel)

    def run_block(self, i_samples, q_samples, enables=None, lane_configs=None):
        """Replay one block of 6,656 samples through 16 passes and return its dumps.

        enables[p][l] and lane_configs[p][l] optionally give the enable bit as
        sampled at each context read and LANE_CFG as sampled at each pass start.
        Without them the tracker's own enables and lane configuration hold.
        """
        if len(i_samples) != BLOCK_SAMPLES or len(q_samples) != BLOCK_SAMPLES:
            raise ValueError("a block is 6,656 samples")
        dumps = []
        for pass_index in range(PASSES):

            # read contexts and run the enabled lanes
            results = {}
            for lane in range(self.lanes):
                channel = self.channel(pass_index, lane)
                enabled = self.enables[channel] if enables is None else enables[pass_index][lane]
                if not enabled:
                    continue
                config = self.lane_configs[lane] if lane_configs is None else lane_configs[pass_index][lane]
                modes, spacing = split_lane_config(config)
                state = self.state(channel)
                frequency, rate = self.rates(channel)
                results[lane] = run_pass(
                    self.codes[state.select], state, frequency, clamp_rate(rate),
                    modes, spacing, i_samples, q_samples,
                )

            # write back the finished states
            for lane, result in results.items():
                self.context[self.channel(pass_index, lane)] = state_word(result.state)

            # send dumps from the eastmost lane down
            for lane in sorted(results, reverse=True):
                result = results[lane]
                channel = self.channel(pass_index, lane)
                for tap in range(TAPS):
                    dumps.append(DumpBeat(channel, tap, int(result.i[tap]), int(result.q[tap])))
        self.blocks += 1
        return dumps

    def feed(self, beats, enables=None, lane_configs=None):
        """Accept sample beats and replay every block that they complete.

        A partly filled block is kept until later beats complete it. The
        optional enables and lane_configs apply to every block replayed here.
        """
        beats = np.asarray(beats, dtype=np.int64)
        self.pending_beats = np.concatenate([self.pending_beats, beats])
        dumps = []
        while len(self.pending_beats) >= BLOCK_BEATS:
            block = self.pending_beats[:BLOCK_BEATS]
            self.pending_beats = self.pending_beats[BLOCK_BEATS:]
            i_samples, q_samples = unpack_beats(block)
            dumps.extend(self.run_block(i_samples, q_samples, enables, lane_configs))
        return dumps

    def reset_core(self):
        """Drop the partly filled block, as a core reset does."""
        self.pending_beats = np.zeros(0, dtype=np.int64)
