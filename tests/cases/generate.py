#!/usr/bin/env python3
"""Testbench case generator

Every file in the case folders beside this script is generated, and none is
edited by hand. Regenerate them from the repository root with

    python3 tests/cases/generate.py [--lanes N] [--out DIR] [--case NAME]...

where N is LANES (6 to 10, default 8) and DIR defaults to tests/cases. The
output is the same on every run, because every random choice comes from a
fixed seed.

Each file starts with its entry count in hex, followed by one lower-case hex
entry a line:

    host.hex     address[15:0] and data[31:0] of a host write, 12 digits
    samples.hex  smp_tdata of one beat, 4 digits, 1,664 beats a block
    dumps.hex    tdata in bits 63:0, tuser in 74:64, tlast in 75, 20 digits
    fft.hex      fft_data in bits 47:0, fft_sof in 48, 13 digits
    frames.hex   CTRL.BANK in force at each frame's sof, 1 digit
    prod.hex     prod_data in bits 63:0, prod_sof in 64, 17 digits

A case without tracking has no samples.hex or dumps.hex, and a case without
frames has no fft.hex, frames.hex or prod.hex, except that idle holds an
empty prod.hex. The entries of meta.hex are:

    1   LANES
    2   number of sample blocks
    3   number of FFT frames
    4   CTRL value of the last host write
    5   number S of state words that follow (CHANNELS, or 0 without tracking)
    6.. state word of channels 0 to S - 1 after the run, 32 digits each
    6 + S  number E of host events that follow
    7 + S..  host event, 20 digits: data in bits 31:0, address in 47:32,
          bit 48 set for a host reset, pass in 67:64 and block in 75:72

A host event is made by the testbench a few thousand samples into its pass,
after the contexts of the next pass were read.

The expected results come from host.hex itself: the writes are applied to the
model's host memory, and the tracker and spectral multiply run from what they
left there.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import host, lane, samples, spectral, tracking  # noqa: E402
from model.hexfile import write_hex  # noqa: E402
from model.signal import synthesize_block  # noqa: E402

SAMPLE_RATE = 53.125e6
CHIP_RATE = 1.023e6
CARRIER = 1575.42e6
CODE_SEED = 1575

def carrier_word(doppler):
    return round(doppler / SAMPLE_RATE * 2**32) & 0xFFFFFFFF


def code_rate(doppler):
    return round(CHIP_RATE * (1 + doppler / CARRIER) / SAMPLE_RATE * 2**32)


# Each tap runs BOC(1,1) only in one of the three variants, BOC(6,1) only in
# another and CBOC or its alias in the third, and each lane gets three
# spacings, so that the full-lane cases together set every mode and spacing
# bit both ways.
VARIANT_MODES = [[1, 2, 0], [1, 2, 3]]


def mixed_lane_configs(lanes, variant=0):
    configs = []
    for index in range(lanes):
        modes = []
        for tap in range(lane.TAPS):
            cycle = VARIANT_MODES[(index + tap) % 2]
            modes.append(cycle[(index + tap + variant) % 3])
        configs.append(tracking.lane_config(modes, (index + variant) % 4))
    return configs


@dataclass
class Case:
    lanes: int
    blocks: int = 0
    ctrl: int = 0
    tracking: bool = False
    states: list = field(default_factory=list)
    rates: list = field(default_factory=list)
    enables: np.ndarray = None
    lane_configs: list = None
    signal_channels: list = field(default_factory=list)
    spectra: list = None
    frames: list = field(default_factory=list)
    frame_banks: list = field(default_factory=list)
    rng: np.random.Generator = None
    empty_products: bool = False
    events: list = field(default_factory=list)

    @property
    def channels(self):
        return tracking.PASSES * self.lanes

    def context(self):
        image = [None] * tracking.CONTEXT_WORDS
        for channel, state in enumerate(self.states):
            image[channel] = tracking.state_word(state)
        for channel in range(0, self.channels, 2):
            image[tracking.rate_word_index(channel)] = tracking.rate_word(self.rates[channel], self.rates[channel + 1])
        return image


def random_channels(case, rng):
    """Random states at varied phases, with Doppler within 4 kHz."""
    case.states = []
    case.rates = []
    for channel in range(case.channels):
        doppler = rng.uniform(-4000.0, 4000.0)
        case.states.append(
            lane.ChannelState(
                phase=int(rng.integers(0, 1 << 32)),
                fraction=int(rng.integers(0, 1 << 32)),
                chip=int(rng.integers(0, lane.CODE_CHIPS)),
                select=int(rng.integers(0, tracking.CODES)),
            )
        )
        case.rates.append((carrier_word(doppler), code_rate(doppler)))


def set_rate(case, channel, rate):
    case.rates[channel] = (case.rates[channel][0], rate)


def tracking_case(lanes, rng, blocks, variant=0):
    case = Case(lanes=lanes, blocks=blocks, tracking=True, ctrl=host.control(track=True), rng=rng)
    random_channels(case, rng)
    case.enables = np.ones(case.channels, dtype=bool)
    case.lane_configs = mixed_lane_configs(lanes, variant)
    return case


def random_frames(rng, count):
    return [rng.integers(-2048, 2048, (spectral.FRAME_BEATS, 2, 2)) for _ in range(count)]


def random_banks(rng):
    return [rng.integers(-128, 128, (spectral.FRAME_BINS, 2)) for _ in range(2)]


def workload(lanes):
    rng = np.random.default_rng(101)
    case = tracking_case(lanes, rng, blocks=2)

    # rates at and above the clamp
    set_rate(case, 5, 0x05555555)
    set_rate(case, 2 * lanes + 3, 0x05555556)
    set_rate(case, 9 * lanes + 6, 0x08000000)
    set_rate(case, 14 * lanes + 1, 0xFFFFFFFF)
    case.signal_channels = [0, lanes + 1, 4 * lanes + 2, 7 * lanes + 4, 11 * lanes + 5, 15 * lanes]

    # search with two frames in bank 1
    case.spectra = random_banks(rng)
    case.frames = random_frames(rng, 12)
    case.frame_banks = [0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0]
    case.ctrl = host.control(track=True, search=True, bank=case.frame_banks[0])
    return case


def half(lanes):
    rng = np.random.default_rng(102)
    case = tracking_case(lanes, rng, blocks=2, variant=1)
    case.enables = np.array([channel % lanes < lanes // 2 for channel in range(case.channels)])
    case.enables[0] = False
    case.enables[lanes] = True
    case.signal_channels = [lanes, 3 * lanes + 1]
    return case


def idle(lanes):
    rng = np.random.default_rng(103)
    case = tracking_case(lanes, rng, blocks=1)
    case.enables = np.zeros(case.channels, dtype=bool)
    case.empty_products = True
    return case


def codewrap(lanes):
    rng = np.random.default_rng(104)
    case = tracking_case(lanes, rng, blocks=1, variant=1)
    nominal = code_rate(0.0)

    # give lane 0 the boundary starts, one a pass, with a late fraction at the clamp to reach the window end
    boundary = [
        (0, nominal),
        (3953, 0x05555555),
        (4000, nominal),
        (4091, 0x06000000),
        (1, 0x05555556),
        (3952, 0xFFFFFFFF),
        (3948, 0x05555555),
        (4090, nominal),
        (3841, 0x05555555),
        (3840, 0x05555555),
        (2, nominal),
        (4050, 0x05555555),
    ]
    near_end = list(range(lane.CODE_CHIPS - 144, lane.CODE_CHIPS)) + [0, 1, 2]
    for channel in range(case.channels):
        pass_index, lane_index = divmod(channel, lanes)
        if lane_index == 0 and pass_index < len(boundary):
            chip, rate = boundary[pass_index]
            if rate >= lane.RATE_LIMIT:
                case.states[channel].fraction = 0xF0000000
        else:
            chip = int(rng.choice(near_end))
            rate = 0x05555555 if rng.integers(0, 2) else case.rates[channel][1]
        case.states[channel].chip = chip
        set_rate(case, channel, rate)
    case.signal_channels = [0, 3 * lanes]
    return case


def base(lanes):
    rng = np.random.default_rng(106)
    case = tracking_case(lanes, rng, blocks=1, variant=2)
    case.enables = np.zeros(case.channels, dtype=bool)

    # enable a few channels a lane, in passes l, (l + 7) mod 16 and 15
    for lane_index in range(lanes):
        for pass_index in {lane_index % 16, (lane_index + 7) % 16, 15}:
            case.enables[pass_index * lanes + lane_index] = True
    set_rate(case, 15 * lanes + 2, 0x07000000)
    case.signal_channels = [0, 15 * lanes + 1]
    return case


def lanecfg(lanes):
    rng = np.random.default_rng(107)
    case = tracking_case(lanes, rng, blocks=1, variant=1)
    case.enables = np.zeros(case.channels, dtype=bool)

    # Lane 2 runs across a LANE_CFG write in pass 3, and lanes 0 and
    # LANES - 1 across the host resets in pass 6. The resets clear the
    # enables, so lane 0 stops from pass 8.
    for pass_index in [2, 3, 4, 5]:
        case.enables[pass_index * lanes + 2] = True
    for pass_index in [5, 6, 7]:
        case.enables[pass_index * lanes + lanes - 1] = True
    for pass_index in [6, 7, 8, 15]:
        case.enables[pass_index * lanes] = True
    changed = case.lane_configs[2] ^ 0x2AAAA
    last = tracking.lane_config([2, 1, 3, 0, 1, 2, 0, 1], 2)
    case.events = [
        (0, 3, host.LANE_CFG + 4 * 2, changed),
        (0, 6, None, 0),
        (0, 6, host.LANE_CFG + 4 * (lanes - 1), last),
    ]
    case.signal_channels = [3 * lanes + 2]
    return case


def tie_input(rng, stored, sign):
    """A 12-bit bin whose product with stored ties in both parts, or at least the real one."""
    candidates = rng.integers(-2048, 2048, (8192, 2))
    real = candidates[:, 0] * stored[0] - candidates[:, 1] * stored[1]
    imaginary = candidates[:, 0] * stored[1] + candidates[:, 1] * stored[0]
    wanted = (real % 16 == 8) & (np.sign(real) == sign)
    both = wanted & (imaginary % 16 == 8) & (np.sign(imaginary) == -sign)
    choice = np.flatnonzero(both if both.any() else wanted)
    return candidates[choice[0]]


def search(lanes):
    rng = np.random.default_rng(105)
    case = Case(lanes=lanes, rng=rng)
    case.spectra = random_banks(rng)
    case.frames = random_frames(rng, 6)
    case.frame_banks = [0, 1, 1, 0, 1, 0]

    # extremes, saturation and hand-made ties in bins 0 to 15 of both banks
    # Only the imaginary part of (-2048 - 2048j)(-128 - 128j) saturates. The
    # lowest parts that 12-bit by 8-bit inputs reach are -32,760 and -32,752
    # (bins 1 and 2), so negative saturation cannot occur at the ports.
    special = [
        ((-2048, -2048), (-128, -128)),
        ((2047, -2048), (-128, -128)),
        ((2047, 2047), (-128, -128)),
        ((-2048, -2048), (127, 127)),
        ((8, -8), (1, 0)),
        ((-24, 24), (1, 0)),
        ((7, -9), (1, 0)),
        ((2047, -2048), (127, -128)),
        ((-2048, 0), (-128, 0)),
        ((0, 0), (-128, 127)),
        ((-2048, -2048), (-128, -127)),
        ((1, 0), (8, -8)),
        ((-1, 0), (8, 8)),
        ((3, 5), (0, 0)),
        ((-2048, -2048), (-128, -128)),
        ((2047, 2047), (-128, -128)),
    ]
    for bin_index, (bin_value, stored) in enumerate(special):
        for bank in case.spectra:
            bank[bin_index] = stored
        for frame in case.frames:
            frame[bin_index // 2, bin_index % 2] = bin_value

    # searched ties of both signs in bins 16 to 63
    for bin_index in range(16, 64):
        stored = rng.integers(-128, 128, 2)
        stored[0] |= 1
        for bank in case.spectra:
            bank[bin_index] = stored
        for number, frame in enumerate(case.frames):
            sign = 1 if (bin_index + number) % 2 else -1
            frame[bin_index // 2, bin_index % 2] = tie_input(rng, stored, sign)
    case.ctrl = host.control(search=True, bank=case.frame_banks[0])
    return case


CASES = {
    "workload": workload,
    "half": half,
    "idle": idle,
    "codewrap": codewrap,
    "search": search,
    "base": base,
    "lanecfg": lanecfg,
}


def generate(name, lanes, out):
    case = CASES[name](lanes)
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    # host writes, applied to the model's own host memory
    spectra_images = None if case.spectra is None else [spectral.spectra_words(bank) for bank in case.spectra]
    writes = host.host_program(
        codes=tracking.code_words(make_codes()) if case.tracking else None,
        context=case.context() if case.tracking else None,
        spectra=spectra_images,
        lane_configs=case.lane_configs,
        chan_en=tracking.enable_registers(case.enables) if case.tracking else None,
        ctrl=case.ctrl,
    )
    memory = host.HostMemory(lanes)
    responses = memory.apply(writes)
    if set(responses) != {host.OKAY}:
        raise RuntimeError(f"{name}: a host write was refused")
    write_hex(folder / "host.hex", [(address << 32) | data for address, data in writes], 12)

    # sample blocks and dumps
    states = []
    if case.tracking:
        tracker = memory.tracker()
        beats = []
        dumps = []
        for block in range(case.blocks):
            i_values, q_values = synthesize_block(tracker, case.signal_channels, 0.25, case.rng)
            beats.extend(samples.pack_beats(i_values, q_values).tolist())
            if case.events:
                events = [(event[1], event[2], event[3]) for event in case.events if event[0] == block]
                dumps.extend(tracker.run_block(i_values, q_values, *memory.block_settings(events)))
            else:
                dumps.extend(tracker.run_block(i_values, q_values))
        states = tracker.context[: case.channels]
        write_hex(folder / "samples.hex", beats, 4)
        write_hex(folder / "dumps.hex", [beat.word() for beat in dumps], 20)
        print(f"{name}: {case.blocks} blocks, {len(dumps)} dump beats")

    # FFT frames and products
    if case.frames:
        bins = np.concatenate(case.frames)
        sof = np.zeros(len(bins), dtype=bool)
        sof[:: spectral.FRAME_BEATS] = True
        data = spectral.pack_fft(bins)
        products, product_sof = memory.spectral().run(data, sof, case.frame_banks)
        write_hex(folder / "fft.hex", [int(word) | (int(flag) << 48) for word, flag in zip(data, sof)], 13)
        write_hex(folder / "frames.hex", case.frame_banks, 1)
        write_hex(folder / "prod.hex", [word | (int(flag) << 64) for word, flag in zip(products, product_sof)], 17)
        print(f"{name}: {len(case.frames)} frames, {len(products)} product beats")
    elif case.empty_products:
        write_hex(folder / "prod.hex", [], 17)

    # case parameters, final state words and host events
    events = []
    for block, pass_index, address, data in case.events:
        reset = address is None
        events.append((block << 72) | (pass_index << 64) | (int(reset) << 48) | ((0 if reset else address) << 32) | data)
    meta = [lanes, case.blocks, len(case.frames), case.ctrl, len(states)] + list(states) + [len(events)] + events
    write_hex(folder / "meta.hex", meta, [8] * 5 + [32] * len(states) + [8] + [20] * len(events))
    print(f"{name}: {len(writes)} host writes")


def make_codes():
    """32 pseudo-random codes of 4,092 chips, the same for every case."""
    return np.random.default_rng(CODE_SEED).integers(0, 2, (tracking.CODES, lane.CODE_CHIPS))


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench case folders.")
    parser.add_argument("--lanes", type=int, default=8, choices=range(6, 11), metavar="N", help="LANES, 6 to 10")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent, help="output folder")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="generate only this case")
    arguments = parser.parse_args()
    for name in arguments.case or list(CASES):
        print(f"generating {name} for LANES={arguments.lanes}")
        generate(name, arguments.lanes, arguments.out)


if __name__ == "__main__":
    main()
