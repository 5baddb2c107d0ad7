"""Host address map and wide-word staging"""

from .spectral import SPECTRA_WORDS, SpectralMultiply, spectra_bins
from .tracking import (
    CONTEXT_WORDS,
    PASSES,
    RATE_WORD_BASE,
    Tracker,
    codes_from_words,
    enables_from_registers,
)

ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
CHAN_EN = 0x0010
CHAN_EN_COUNT = 5
LANE_CFG = 0x0040
LANE_CFG_COUNT = 10
CONTEXT_BASE = 0x1000
SPECTRA_BASE = (0x2000, 0x3000)
CODE_BASE = 0x4000
CODE_END = 0x8000
CODE_WORDS = 512

CTRL_TRACK = 1 << 0
CTRL_SEARCH = 1 << 1
CTRL_BANK = 1 << 2
LANE_CFG_MASK = 0x0003FFFF

OKAY = 0
SLVERR = 2

CONTEXT_PARTS = 4
SPECTRA_PARTS = 4
CODE_PARTS = 8


def control(track=False, search=False, bank=0):
    """CTRL value."""
    return (CTRL_TRACK if track else 0) | (CTRL_SEARCH if search else 0) | (CTRL_BANK if bank else 0)


def identity(lanes):
    """ID register value."""
    return (0x4D43 << 16) | (0x01 << 8) | lanes


def word_writes(base, index, value, parts):
    """Host writes of one wide word, part 0 first, so the last part commits it."""
    stride = 4 * parts
    return [(base + stride * index + 4 * part, (value >> (32 * part)) & 0xFFFFFFFF) for part in range(parts)]


def code_writes(words):
    writes = []
    for index, value in enumerate(words):
        writes.extend(word_writes(CODE_BASE, index, value, CODE_PARTS))
    return writes


def context_writes(context):
    """Writes of every context word that is not None."""
    writes = []
    for index, value in enumerate(context):
        if value is not None:
            writes.extend(word_writes(CONTEXT_BASE, index, value, CONTEXT_PARTS))
    return writes


def spectra_writes(bank, words):
    writes = []
    for index, value in enumerate(words):
        writes.extend(word_writes(SPECTRA_BASE[bank], index, value, SPECTRA_PARTS))
    return writes


def host_program(codes=None, context=None, spectra=None, lane_configs=None, chan_en=None, ctrl=0):
    """Host writes in the order codes, contexts, spectra, LANE_CFG, CHAN_EN, CTRL.

    codes is the code memory image, context the context image (None for a word
    left unwritten), spectra a pair of bank images, chan_en the CHAN_EN values.
    """
    writes = []
    if codes is not None:
        writes.extend(code_writes(codes))
    if context is not None:
        writes.extend(context_writes(context))
    if spectra is not None:
        for bank, words in enumerate(spectra):
            writes.extend(spectra_writes(bank, words))
    if lane_configs is not None:
        writes.extend((LANE_CFG + 4 * lane, value) for lane, value in enumerate(lane_configs))
    if chan_en is not None:
        writes.extend((CHAN_EN + 4 * index, value) for index, value in enumerate(chan_en))
    writes.append((CTRL, ctrl))
    return writes


def merge(old, new, strobe, bytes_count=4):
    """Bytes of new under their strobe bits, the rest from old."""
    value = old
    for byte in range(bytes_count):
        if (strobe >> byte) & 1:
            mask = 0xFF << (8 * byte)
            value = (value & ~mask) | (new & mask)
    return value


class HostMemory:
    """Registers and memories as the host leaves them.

    Timing-dependent outcomes are not modelled. The caller lists the channels
    pending write-back in pending, and start_frame takes the active spectra
    bank from CTRL.BANK as an fft_sof beat does.
    """

    def __init__(self, lanes):
        if not 6 <= lanes <= 10:
            raise ValueError("LANES is 6 to 10")
        self.lanes = lanes
        self.ctrl = 0
        self.chan_en = [0] * CHAN_EN_COUNT
        self.lane_cfg = [0] * LANE_CFG_COUNT
        self.staging = 0
        self.context = [None] * CONTEXT_WORDS
        self.spectra = [[None] * SPECTRA_WORDS, [None] * SPECTRA_WORDS]
        self.code = [None] * CODE_WORDS
        self.pending = set()
        self.active_bank = 0

    @property
    def channels(self):
        return PASSES * self.lanes

    def enabled(self, channel):
        return channel < self.channels and (self.chan_en[channel // 32] >> (channel % 32)) & 1

    def start_frame(self):
        """Sample CTRL.BANK as an fft_sof beat does."""
        self.active_bank = (self.ctrl >> 2) & 1

    def write(self, address, data, strobe=0xF):
        """Apply one host write and return its response."""
        address &= 0xFFFC
        if address < 0x0100:
            return self._write_register(address, data, strobe)
        if CONTEXT_BASE <= address < SPECTRA_BASE[0]:
            word = (address - CONTEXT_BASE) >> 4
            if word < RATE_WORD_BASE and (self.enabled(word) or word in self.pending):
                return SLVERR
            if self._stage(address, data, strobe, CONTEXT_PARTS):
                self.context[word] = self.staging & ((1 << 128) - 1)
            return OKAY
        if SPECTRA_BASE[0] <= address < CODE_BASE:
            bank = (address >> 12) & 1
            if not self._stage(address, data, strobe, SPECTRA_PARTS):
                return OKAY
            if bank == self.active_bank and self.ctrl & CTRL_SEARCH:
                return SLVERR
            self.spectra[bank][(address & 0x0FFF) >> 4] = self.staging & ((1 << 128) - 1)
            return OKAY
        if CODE_BASE <= address < CODE_END:
            if self._stage(address, data, strobe, CODE_PARTS):
                self.code[(address - CODE_BASE) >> 5] = self.staging
            return OKAY
        return SLVERR

    def read(self, address):
        """Data and response of one host read, for every address but STATUS."""
        address &= 0xFFFC
        if address == ID:
            return identity(self.lanes), OKAY
        if address == CTRL:
            return self.ctrl, OKAY
        if address == STATUS:
            raise ValueError("STATUS depends on timing and is not modelled")
        if CHAN_EN <= address < CHAN_EN + 4 * CHAN_EN_COUNT:
            return self.chan_en[(address - CHAN_EN) >> 2], OKAY
        if LANE_CFG <= address < LANE_CFG + 4 * LANE_CFG_COUNT:
            return self.lane_cfg[(address - LANE_CFG) >> 2], OKAY
        if CONTEXT_BASE <= address < SPECTRA_BASE[0]:
            word = self.context[(address - CONTEXT_BASE) >> 4]
            if word is None:
                raise ValueError("read of a context word never written")
            return (word >> (32 * ((address >> 2) & 3))) & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def reset_host(self):
        """Clear the host registers as a host reset does. Memories and staging keep their contents."""
        self.ctrl = 0
        self.chan_en = [0] * CHAN_EN_COUNT
        self.lane_cfg = [0] * LANE_CFG_COUNT

    def block_settings(self, events):
        """Enables and LANE_CFG values that each pass of a block runs with.

        events lists the (pass, address, data) host writes made during the
        block's passes, in order, with None for the address of a host reset.
        Each is made after the contexts of the next pass were read, so it acts
        on the enables from the pass after next and on LANE_CFG from the next
        pass. The events are applied to the registers. The result suits
        Tracker.run_block.
        """
        settings = [(list(self.chan_en), list(self.lane_cfg))]
        for pass_index in range(PASSES):
            for event_pass, address, data in events:
                if event_pass != pass_index:
                    continue
                if address is None:
                    self.reset_host()
                elif self.write(address, data) != OKAY:
                    raise ValueError(f"host write {address:#06x} in pass {pass_index} is refused")
            settings.append((list(self.chan_en), list(self.lane_cfg)))
        enables = []
        lane_configs = []
        for pass_index in range(PASSES):
            chan_en = settings[max(pass_index - 1, 0)][0]
            channels = [pass_index * self.lanes + lane for lane in range(self.lanes)]
            enables.append([bool((chan_en[channel // 32] >> (channel % 32)) & 1) for channel in channels])
            lane_configs.append(settings[pass_index][1][: self.lanes])
        return enables, lane_configs

    def apply(self, writes):
        """Apply (address, data) writes with every strobe and return the responses."""
        return [self.write(address, data) for address, data in writes]

    def tracker(self):
        """Tracker running from the memories and registers as written."""
        enables = enables_from_registers(self.chan_en, self.channels)
        return Tracker(
            self.lanes,
            codes_from_words(self.code),
            self.context,
            enables,
            self.lane_cfg[: self.lanes],
        )

    def spectral(self):
        """Spectral multiply over both banks as written."""
        return SpectralMultiply([spectra_bins(bank) for bank in self.spectra])

    def _write_register(self, address, data, strobe):
        if address == ID or address == STATUS:
            return OKAY
        if address == CTRL:
            self.ctrl = merge(self.ctrl, data, strobe) & (CTRL_TRACK | CTRL_SEARCH | CTRL_BANK)
            return OKAY
        if CHAN_EN <= address < CHAN_EN + 4 * CHAN_EN_COUNT:
            index = (address - CHAN_EN) >> 2
            valid = max(0, min(32, self.channels - 32 * index))
            self.chan_en[index] = merge(self.chan_en[index], data, strobe) & ((1 << valid) - 1)
            return OKAY
        if LANE_CFG <= address < LANE_CFG + 4 * LANE_CFG_COUNT:
            lane = (address - LANE_CFG) >> 2
            if lane < self.lanes:
                self.lane_cfg[lane] = merge(self.lane_cfg[lane], data, strobe) & LANE_CFG_MASK
            return OKAY
        return SLVERR

    def _stage(self, address, data, strobe, parts):
        """Put a part into the staging register and tell whether it was the last part."""
        part = (address >> 2) & (parts - 1)
        current = (self.staging >> (32 * part)) & 0xFFFFFFFF
        value = merge(current, data, strobe)
        self.staging = (self.staging & ~(0xFFFFFFFF << (32 * part))) | (value << (32 * part))
        return part == parts - 1
