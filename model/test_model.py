"""Reference model self-tests"""

import unittest

import numpy as np

from model import host, lane, samples, spectral, tracking
from model.lane import CHIP, ChannelState
from model.signal import synthesize_block

FRACTION_TWELFTH = 357913942  # smallest fraction with floor(12 g / 2^32) = 1


def random_codes(rng):
    return rng.integers(0, 2, size=(tracking.CODES, lane.CODE_CHIPS))


def random_state(rng, chip=None):
    return ChannelState(
        phase=int(rng.integers(0, 1 << 32)),
        fraction=int(rng.integers(0, 1 << 32)),
        chip=int(rng.integers(0, lane.CODE_CHIPS)) if chip is None else chip,
        select=int(rng.integers(0, 32)),
    )


def build_tracker(lanes, rng, enabled, configs=None):
    """Tracker with random states and the given channels enabled."""
    channels = tracking.PASSES * lanes
    context = [None] * tracking.CONTEXT_WORDS
    rate_pairs = []
    for channel in range(channels):
        context[channel] = tracking.state_word(random_state(rng))
        frequency = int(rng.integers(-300000, 300000)) & 0xFFFFFFFF
        rate_pairs.append((frequency, 82706000 + int(rng.integers(-50, 50))))
    for index in range(0, channels, 2):
        context[tracking.rate_word_index(index)] = tracking.rate_word(rate_pairs[index], rate_pairs[index + 1])
    enables = np.zeros(channels, dtype=bool)
    enables[list(enabled)] = True
    if configs is None:
        configs = [tracking.lane_config([l % 4] * 8, l % 4) for l in range(lanes)]
    return tracking.Tracker(lanes, random_codes(rng), context, enables, configs)


def random_block(rng):
    values = np.array([1, 3, -1, -3])
    return rng.choice(values, samples.BLOCK_SAMPLES), rng.choice(values, samples.BLOCK_SAMPLES)


def reference_pass(code, state, frequency, rate, modes, spacing, i_samples, q_samples):
    """Sample-by-sample transcription of the lane function with plain integers."""
    theta, fraction, chip, select = state.phase, state.fraction, state.chip, state.select
    window = [code[(chip - 1 + bit) % 4092] for bit in range(144)]
    cos = [7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6]
    sin = [0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3]
    spacing_step = [1 << 30, 1 << 29, 1 << 28, 1 << 27][spacing]
    pilot = -1 if select % 2 else 1
    position = 1
    acc_i = [0] * 8
    acc_q = [0] * 8
    for i_value, q_value in zip(i_samples, q_samples):
        k = theta >> 28
        i_wiped = i_value * cos[k] + q_value * sin[k]
        q_wiped = q_value * cos[k] - i_value * sin[k]
        for tap in range(8):
            total = position * 2**32 + fraction + (tap - 4) * spacing_step
            bit = window[total >> 32]
            g = total % 2**32
            sign_boc11 = 1 if g < 2**31 else -1
            sign_boc61 = 1 if (12 * g // 2**32) % 2 == 0 else -1
            chip_value = 1 if bit == 0 else -1
            mode = modes[tap]
            if mode == 1:
                value = chip_value * 19 * sign_boc11
            elif mode == 2:
                value = chip_value * pilot * 6 * sign_boc61
            else:
                value = chip_value * (19 * sign_boc11 + pilot * 6 * sign_boc61)
            acc_i[tap] += value * i_wiped
            acc_q[tap] += value * q_wiped
        theta = (theta + frequency) % 2**32
        if fraction + rate >= 2**32:
            fraction = fraction + rate - 2**32
            chip = (chip + 1) % 4092
            position += 1
        else:
            fraction += rate
    return acc_i, acc_q, ChannelState(theta, fraction, chip, select)


class SampleTest(unittest.TestCase):
    def test_codes(self):
        self.assertEqual(samples.decode([0, 1, 2, 3]).tolist(), [1, 3, -1, -3])

    def test_beat_layout(self):
        beats = samples.pack_beats([1, 3, -1, -3], [-3, -1, 3, 1])
        self.assertEqual(beats.tolist(), [0x369C])
        i_values, q_values = samples.unpack_beats([0x369C])
        self.assertEqual(i_values.tolist(), [1, 3, -1, -3])
        self.assertEqual(q_values.tolist(), [-3, -1, 3, 1])


class CarrierTest(unittest.TestCase):
    def wiped(self, i_value, q_value, phase):
        i_wiped, q_wiped = lane.wipe(np.array([i_value]), np.array([q_value]), np.array([phase]))
        return int(i_wiped[0]), int(q_wiped[0])

    def test_hand_computed_wipe(self):
        self.assertEqual(self.wiped(1, 3, 0x00000000), (7, 21))
        self.assertEqual(self.wiped(3, -1, 0x30000000), (3, -21))
        self.assertEqual(self.wiped(1, 1, 0x4FFFFFFF), (7, -7))
        self.assertEqual(self.wiped(-3, 1, 0xA0000000), (10, -20))
        self.assertEqual(self.wiped(-1, -3, 0xD1234567), (15, -15))

    def test_table_symmetry(self):
        for k in range(16):
            self.assertEqual(lane.SIN[k], lane.COS[(k - 4) % 16])
            self.assertEqual(lane.COS[(k + 8) % 16], -lane.COS[k])
            self.assertLessEqual(lane.COS[k] ** 2 + lane.SIN[k] ** 2, 50)
            self.assertGreaterEqual(lane.COS[k] ** 2 + lane.SIN[k] ** 2, 45)


class ReplicaTest(unittest.TestCase):
    def test_subcarrier_signs(self):
        fractions = [0, FRACTION_TWELFTH - 1, FRACTION_TWELFTH, (1 << 31) - 1, 1 << 31, (1 << 32) - 1]
        boc11, boc61 = lane.subcarrier_signs(fractions)
        self.assertEqual(boc11.tolist(), [1, 1, 1, 1, -1, -1])
        self.assertEqual(boc61.tolist(), [1, 1, -1, -1, 1, -1])

    def test_mode_and_phasing(self):
        self.assertEqual(int(lane.replica(0, 0, lane.MODE_CBOC, 4)), 25)
        self.assertEqual(int(lane.replica(0, FRACTION_TWELFTH, lane.MODE_CBOC, 4)), 13)
        self.assertEqual(int(lane.replica(1, 1 << 31, lane.MODE_CBOC, 4)), 13)
        self.assertEqual(int(lane.replica(0, 0, lane.MODE_CBOC, 5)), 13)
        self.assertEqual(int(lane.replica(1, FRACTION_TWELFTH, lane.MODE_CBOC, 5)), -25)
        self.assertEqual(int(lane.replica(0, 0, lane.MODE_CBOC_ALIAS, 5)), 13)
        self.assertEqual(int(lane.replica(0, 1 << 31, lane.MODE_BOC11, 5)), -19)
        self.assertEqual(int(lane.replica(0, 0, lane.MODE_BOC61, 4)), 6)
        self.assertEqual(int(lane.replica(0, 0, lane.MODE_BOC61, 5)), -6)

    def test_tap_at_chip_boundary(self):
        index, fraction = lane.tap_positions(CHIP + 3 * (1 << 30), 0)
        self.assertEqual(index.tolist(), [0, 1, 1, 1, 1, 2, 2, 2])
        self.assertEqual(fraction[4], 3 << 30)
        self.assertEqual(fraction[5], 0)

        # tap 5 crosses into chip n0 + 1 while tap 4 stays on chip n0
        code = np.zeros(lane.CODE_CHIPS, dtype=np.int64)
        code[9] = 1
        code[11] = 1
        state = ChannelState(phase=0, fraction=3 << 30, chip=10, select=0)
        modes = [lane.MODE_BOC61] * 8
        result = lane.run_pass(code, state, 0, 0, modes, 0, [1], [0])
        self.assertEqual(result.i.tolist(), [42, 42, -42, 42, -42, -42, 42, -42])
        self.assertEqual(result.q.tolist(), [0] * 8)

    def test_chip_advance(self):
        code = np.zeros(lane.CODE_CHIPS, dtype=np.int64)
        state = ChannelState(phase=0, fraction=CHIP - 1, chip=lane.CODE_CHIPS - 1, select=0)
        result = lane.run_pass(code, state, 5, 1, [0] * 8, 0, [1, 1], [1, 1])
        self.assertEqual(result.state, ChannelState(phase=10, fraction=1, chip=0, select=0))

    def test_against_scalar_transcription(self):
        rng = np.random.default_rng(11)
        code = rng.integers(0, 2, lane.CODE_CHIPS)
        cases = [
            (0, lane.RATE_LIMIT, 0, samples.BLOCK_SAMPLES),
            (4091, lane.RATE_LIMIT - 7, 1, 300),
            (3953, 82706000, 2, 300),
            (17, CHIP // 3, 3, 300),
        ]
        for chip, rate, spacing, count in cases:
            state = random_state(rng, chip)
            frequency = int(rng.integers(0, 1 << 32))
            modes = rng.integers(0, 4, 8).tolist()
            i_samples, q_samples = random_block(rng)
            i_samples, q_samples = i_samples[:count].tolist(), q_samples[:count].tolist()
            expected_i, expected_q, expected_state = reference_pass(
                code.tolist(), state, frequency, rate, modes, spacing, i_samples, q_samples
            )
            result = lane.run_pass(code, state, frequency, rate, modes, spacing, i_samples, q_samples)
            self.assertEqual(result.i.tolist(), expected_i)
            self.assertEqual(result.q.tolist(), expected_q)
            self.assertEqual(result.state, expected_state)


class WindowTest(unittest.TestCase):
    def setUp(self):
        self.codes = random_codes(np.random.default_rng(3))

    def test_wrap_across_code_end(self):
        code = self.codes[0]
        self.assertEqual(lane.code_window(code, 0)[0], code[4091])
        self.assertEqual(lane.code_window(code, 0)[1:4].tolist(), code[0:3].tolist())
        window = lane.code_window(code, 3953)
        self.assertEqual(window[139], code[4091])
        self.assertEqual(window[140:144].tolist(), code[0:4].tolist())
        self.assertEqual(lane.code_window(code, 4091)[2], code[0])

    def test_window_from_code_words(self):
        words = tracking.code_words(self.codes)
        code_index = 7
        for chip in range(lane.CODE_CHIPS):
            start = (chip - 1) % lane.CODE_CHIPS
            first = start // 256
            low = words[16 * code_index + first]
            if first == 15:
                funnel = (low & ((1 << 252) - 1)) | (words[16 * code_index] << 252)
            else:
                funnel = low | (words[16 * code_index + first + 1] << 256)
            offset = start - 256 * first
            bits = [(funnel >> (offset + bit)) & 1 for bit in range(lane.WINDOW_CHIPS)]
            self.assertEqual(bits, lane.code_window(self.codes[code_index], chip).tolist(), f"chip {chip}")

    def test_clamped_rate_stays_in_window(self):
        code = self.codes[1]
        state = ChannelState(phase=0, fraction=CHIP - 1, chip=4091, select=1)
        i_samples, q_samples = random_block(np.random.default_rng(5))
        lane.run_pass(code, state, 0, lane.RATE_LIMIT, [0] * 8, 0, i_samples, q_samples)
        with self.assertRaises(AssertionError):
            lane.run_pass(code, state, 0, 2 * lane.RATE_LIMIT, [0] * 8, 0, i_samples, q_samples)


class ClampTest(unittest.TestCase):
    def test_clamp_values(self):
        self.assertEqual(lane.clamp_rate(0x05555554), 0x05555554)
        self.assertEqual(lane.clamp_rate(0x05555555), 0x05555555)
        self.assertEqual(lane.clamp_rate(0x05555556), 0x05555555)
        self.assertEqual(lane.clamp_rate(0xFFFFFFFF), 0x05555555)

    def test_clamp_at_context_read(self):
        rng = np.random.default_rng(8)
        configs = [tracking.lane_config([0, 1, 2, 3, 0, 1, 2, 3], 0)] * 6
        tracker = build_tracker(6, rng, [0, 1], configs=configs)
        tracker.context[1] = tracker.context[0]
        tracker.context[tracking.rate_word_index(0)] = tracking.rate_word((12345, 0xFFFFFFFF), (12345, 0x05555555))
        before = tracker.context[tracking.rate_word_index(0)]
        dumps = tracker.run_block(*random_block(rng))
        first = [(beat.i, beat.q) for beat in dumps if beat.channel == 0]
        second = [(beat.i, beat.q) for beat in dumps if beat.channel == 1]
        self.assertEqual(first, second)
        self.assertEqual(tracker.context[tracking.rate_word_index(0)], before)
        self.assertEqual(tracker.context[0], tracker.context[1])


class ProductTest(unittest.TestCase):
    def test_ties_away_from_zero(self):
        values = [8, -8, 24, -24, 40, -40, 7, -7, 9, -9, 0]
        expected = [1, -1, 2, -2, 3, -3, 0, 0, 1, -1, 0]
        self.assertEqual(spectral.scale(values).tolist(), expected)

    def test_saturation(self):
        values = [524264, 524279, 524280, 524288, 1 << 30, -524288, -524295, -524296, -(1 << 30)]
        expected = [32767, 32767, 32767, 32767, 32767, -32768, -32768, -32768, -32768]
        self.assertEqual(spectral.scale(values).tolist(), expected)

    def test_extreme_bins(self):
        self.assertEqual([int(v) for v in spectral.multiply(-2048, -2048, -128, -128)], [0, 32767])
        self.assertEqual([int(v) for v in spectral.multiply(2047, -2048, -128, -128)], [-32760, 8])
        self.assertEqual([int(v) for v in spectral.multiply(2047, 2047, -128, -128)], [0, -32752])

    def test_frames_and_banks(self):
        rng = np.random.default_rng(21)
        banks = [rng.integers(-128, 128, (spectral.FRAME_BINS, 2)) for _ in range(2)]
        multiplier = spectral.SpectralMultiply(banks)
        beats = 3 * spectral.FRAME_BEATS
        bins = np.zeros((beats, 2, 2), dtype=np.int64)
        bins[:, :, 0] = 16
        sof = np.zeros(beats, dtype=bool)
        sof[:: spectral.FRAME_BEATS] = True
        data, prod_sof = multiplier.run(spectral.pack_fft(bins), sof, [1, 0, 1])
        self.assertEqual(prod_sof.tolist(), sof.tolist())
        for frame, bank in enumerate([1, 0, 1]):
            for beat in (0, 1, 511, 1023):
                word = data[frame * spectral.FRAME_BEATS + beat]
                parts = spectral.signed([(word >> (16 * field)) & 0xFFFF for field in range(4)], 16)
                stored = banks[bank][2 * beat : 2 * beat + 2].reshape(-1)
                self.assertEqual(parts.tolist(), stored.tolist())

    def test_spectra_word_layout(self):
        bins = np.zeros((spectral.FRAME_BINS, 2), dtype=np.int64)
        bins[8 * 3 + 2] = [-1, 5]
        words = spectral.spectra_words(bins)
        self.assertEqual(words[3], (0x05FF) << 32)
        self.assertTrue(np.array_equal(spectral.spectra_bins(words), bins))


class HostTest(unittest.TestCase):
    def test_program_round_trip(self):
        rng = np.random.default_rng(31)
        lanes = 7
        tracker = build_tracker(lanes, rng, range(0, 112, 3))
        banks = [rng.integers(-128, 128, (spectral.FRAME_BINS, 2)) for _ in range(2)]
        chan_en = tracking.enable_registers(tracker.enables)
        writes = host.host_program(
            codes=tracking.code_words(tracker.codes),
            context=tracker.context,
            spectra=[spectral.spectra_words(bank) for bank in banks],
            lane_configs=tracker.lane_configs,
            chan_en=chan_en,
            ctrl=host.control(track=True, search=True, bank=1),
        )
        self.assertEqual(writes[-1], (host.CTRL, 7))
        memory = host.HostMemory(lanes)
        self.assertEqual(set(memory.apply(writes)), {host.OKAY})
        rebuilt = memory.tracker()
        self.assertEqual(rebuilt.context, tracker.context)
        self.assertTrue(np.array_equal(rebuilt.codes, tracker.codes))
        self.assertTrue(np.array_equal(rebuilt.enables, tracker.enables))
        self.assertEqual(rebuilt.lane_configs, tracker.lane_configs)
        for bank in range(2):
            self.assertTrue(np.array_equal(memory.spectral().banks[bank], banks[bank]))

    def test_staging(self):
        memory = host.HostMemory(8)
        for part, data in enumerate([0x11111111, 0x22222222, 0x33333333]):
            self.assertEqual(memory.write(0x1000 + 16 * 5 + 4 * part, data), host.OKAY)
        self.assertEqual(memory.context[5], None)
        memory.write(0x1000 + 16 * 9 + 12, 0x44444444, strobe=0x3)
        self.assertEqual(memory.context[9], 0x000044443333333322222222_11111111)
        self.assertEqual(memory.read(0x1000 + 16 * 9 + 8), (0x33333333, host.OKAY))

        # code words commit on part 7 and take the whole staging register
        for part in range(8):
            memory.write(0x4000 + 32 * 511 + 4 * part, part + 1)
        self.assertEqual(memory.code[511], sum((part + 1) << (32 * part) for part in range(8)))

    def test_refusals(self):
        memory = host.HostMemory(8)
        memory.write(host.CHAN_EN, 1 << 3)
        self.assertEqual(memory.write(0x1000 + 16 * 3, 1), host.SLVERR)
        self.assertEqual(memory.write(0x1000 + 16 * 3 + 12, 1), host.SLVERR)
        self.assertIsNone(memory.context[3])
        self.assertEqual(memory.staging, 0)
        memory.pending.add(4)
        self.assertEqual(memory.write(0x1000 + 16 * 4 + 12, 1), host.SLVERR)
        self.assertEqual(memory.write(0x1000 + 16 * 161 + 12, 1), host.OKAY)

        # active bank refused only while the search runs
        memory.write(host.CTRL, host.control(search=True))
        self.assertEqual(memory.write(0x2000 + 12, 1), host.SLVERR)
        self.assertEqual(memory.write(0x3000 + 12, 1), host.OKAY)
        memory.write(host.CTRL, host.control())
        self.assertEqual(memory.write(0x2000 + 12, 1), host.OKAY)

        # write-only and unmapped space
        self.assertEqual(memory.read(0x2000), (0, host.SLVERR))
        self.assertEqual(memory.read(0x4000), (0, host.SLVERR))
        self.assertEqual(memory.read(0x000C), (0, host.SLVERR))
        self.assertEqual(memory.write(0x8000, 1), host.SLVERR)

    def test_registers(self):
        memory = host.HostMemory(9)
        self.assertEqual(memory.read(host.ID), (0x4D430109, host.OKAY))
        memory.write(host.CHAN_EN + 16, 0xFFFFFFFF)
        self.assertEqual(memory.read(host.CHAN_EN + 16), (0xFFFF, host.OKAY))
        memory.write(host.LANE_CFG + 4 * 9, 0x3FFFF)
        self.assertEqual(memory.read(host.LANE_CFG + 4 * 9), (0, host.OKAY))
        memory.write(host.LANE_CFG + 4 * 8, 0xFFFFFFFF)
        self.assertEqual(memory.read(host.LANE_CFG + 4 * 8), (0x3FFFF, host.OKAY))
        memory.write(host.LANE_CFG + 4 * 8, 0, strobe=0x4)
        self.assertEqual(memory.read(host.LANE_CFG + 4 * 8), (0xFFFF, host.OKAY))
        memory.write(host.ID, 0)
        self.assertEqual(memory.read(host.ID), (0x4D430109, host.OKAY))

    def test_host_reset(self):
        memory = host.HostMemory(6)
        memory.apply(host.host_program(lane_configs=[0x3FFFF] * 6, chan_en=[5, 6, 7], ctrl=host.control(track=True)))
        memory.write(0x1000 + 16 * 200 + 12, 0x12345678)
        memory.reset_host()
        for address in [host.CTRL, host.CHAN_EN, host.CHAN_EN + 8, host.LANE_CFG + 4 * 5]:
            self.assertEqual(memory.read(address), (0, host.OKAY))
        self.assertEqual(memory.read(0x1000 + 16 * 200 + 12), (0x12345678, host.OKAY))

    def test_block_settings(self):
        lanes = 6
        memory = host.HostMemory(lanes)
        first = [tracking.lane_config([lane % 3] * 8, lane % 4) for lane in range(lanes)]
        changed = tracking.lane_config([2, 1, 0, 3, 2, 1, 0, 3], 3)
        chan_en = tracking.enable_registers([True] * (16 * lanes))
        memory.apply(host.host_program(lane_configs=first, chan_en=chan_en))
        events = [
            (3, host.LANE_CFG + 4 * 2, changed),
            (6, None, 0),
            (6, host.LANE_CFG + 4 * 5, 0x10000),
        ]
        enables, configs = memory.block_settings(events)

        # LANE_CFG from the next pass, enables from the pass after next
        self.assertEqual(configs[3], first)
        self.assertEqual(configs[4], first[:2] + [changed] + first[3:])
        self.assertEqual(configs[6], configs[4])
        self.assertEqual(configs[7], [0] * 5 + [0x10000])
        self.assertEqual(configs[15], configs[7])
        self.assertTrue(all(all(pass_enables) for pass_enables in enables[:8]))
        self.assertFalse(any(any(pass_enables) for pass_enables in enables[8:]))
        self.assertEqual(memory.ctrl, 0)
        with self.assertRaises(ValueError):
            host.HostMemory(lanes).block_settings([(0, host.CTRL + 0x100, 1)])

        # each pass runs as a block under that pass's own settings would
        rng = np.random.default_rng(59)
        tracker = build_tracker(lanes, rng, range(16 * lanes), first)
        alone = [tracking.Tracker(lanes, tracker.codes, tracker.context, tracker.enables, configs[index])
                 for index in (3, 4, 7)]
        block = random_block(rng)
        dumps = tracker.run_block(*block, enables, configs)
        for index, other in zip((3, 4, 7), alone):
            expected = [beat for beat in other.run_block(*block) if beat.channel // lanes == index]
            self.assertEqual([beat for beat in dumps if beat.channel // lanes == index], expected)
        self.assertEqual({beat.channel // lanes for beat in dumps}, set(range(8)))


class TrackingTest(unittest.TestCase):
    def test_dump_format(self):
        beat = tracking.DumpBeat(channel=130, tap=7, i=-1, q=5)
        self.assertEqual(f"{beat.word():020x}", "0c1700000005ffffffff")
        self.assertEqual(tracking.DumpBeat(channel=1, tap=3, i=0, q=-(1 << 23)).word(), (0xB << 64) | (0xFF800000 << 32))

    def test_order_and_write_back(self):
        rng = np.random.default_rng(41)
        lanes = 6
        enabled = [0, 2, 5, 6 * 3 + 1, 6 * 3 + 4, 6 * 15 + 5]
        tracker = build_tracker(lanes, rng, enabled)
        before = list(tracker.context)
        dumps = tracker.run_block(*random_block(rng))
        order = [beat.channel for beat in dumps[::8]]
        self.assertEqual(order, [5, 2, 0, 22, 19, 95])
        self.assertEqual([beat.tap for beat in dumps[:8]], list(range(8)))
        self.assertEqual([beat.last for beat in dumps[:8]], [False] * 7 + [True])
        for channel in range(tracker.channels):
            changed = tracker.context[channel] != before[channel]
            self.assertEqual(changed, channel in enabled, f"channel {channel}")
        self.assertEqual(tracker.context[160:], before[160:])

        # a state word holds the advanced phase, fraction and chip
        old = tracking.state_from_word(before[22])
        new = tracking.state_from_word(tracker.context[22])
        frequency, rate = tracker.rates(22)
        total = old.fraction + samples.BLOCK_SAMPLES * rate
        self.assertEqual(new.phase, (old.phase + samples.BLOCK_SAMPLES * frequency) % CHIP)
        self.assertEqual(new.fraction, total % CHIP)
        self.assertEqual(new.chip, (old.chip + total // CHIP) % 4092)
        self.assertEqual(new.select, old.select)

    def test_enable_sampled_at_context_read(self):
        rng = np.random.default_rng(43)
        tracker = build_tracker(6, rng, [7, 8])
        sampled = np.zeros((16, 6), dtype=bool)
        sampled[1][2] = True
        before = list(tracker.context)
        dumps = tracker.run_block(*random_block(rng), enables=sampled)
        self.assertEqual({beat.channel for beat in dumps}, {8})
        self.assertEqual(tracker.context[7], before[7])

    def test_states_carry_over(self):
        rng = np.random.default_rng(47)
        tracker = build_tracker(8, rng, range(0, 128, 5))
        blocks = [samples.pack_beats(*random_block(rng)) for _ in range(2)]
        continued = tracking.Tracker(8, tracker.codes, tracker.context, tracker.enables, tracker.lane_configs)
        first = continued.feed(blocks[0][:1000])
        self.assertEqual(first, [])
        first = continued.feed(blocks[0][1000:])
        fresh = tracking.Tracker(8, tracker.codes, continued.context, tracker.enables, tracker.lane_configs)
        second = fresh.feed(blocks[1])
        both = tracker.feed(np.concatenate(blocks))
        self.assertEqual(both, first + second)
        self.assertEqual(tracker.context, fresh.context)

    def test_overflow_check(self):
        lane.check_accumulators(np.array([(1 << 23) - 1, -(1 << 23)]))
        with self.assertRaises(OverflowError):
            lane.check_accumulators(np.array([1 << 23]))
        with self.assertRaises(OverflowError):
            lane.check_accumulators(np.array([-(1 << 23) - 1]))

    def test_signal_peaks_on_prompt(self):
        rng = np.random.default_rng(53)
        target = 6 * 2
        other = 6 * 2 + 1
        tracker = build_tracker(6, rng, [target, other])
        i_samples, q_samples = synthesize_block(tracker, [target], 0.5, rng)
        dumps = tracker.run_block(i_samples, q_samples)
        taps = {beat.tap: (beat.i, beat.q) for beat in dumps if beat.channel == target}
        prompt_i, prompt_q = taps[lane.PROMPT_TAP]
        power = {tap: i * i + q * q for tap, (i, q) in taps.items()}
        self.assertEqual(max(power, key=power.get), lane.PROMPT_TAP)
        self.assertGreater(prompt_i, 4 * abs(prompt_q))
        stray = max(beat.i * beat.i + beat.q * beat.q for beat in dumps if beat.channel == other)
        self.assertGreater(power[lane.PROMPT_TAP], 20 * stray)


if __name__ == "__main__":
    unittest.main(verbosity=2)
