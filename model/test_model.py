import math
import random
import unittest

import srr_model as model


def tiny_config(**fields):
    config = model.Config(nsb_m1=1, sb_period=137, sb_words=1, fp_shift=2,
                          spread_max=2, early=4, guard=1, early_shift=1)
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def profile_memories(eng, raw_words):
    memories = model.Memories()
    for k in range(model.LANES):
        memories.eng[k] = eng.get(k, 0)
    for j, taps in enumerate(raw_words):
        for k in range(model.LANES):
            raw, address = memories.raw_location(j, k)
            c_i, c_q = taps.get(k, (0, 0))
            raw[address] = model.pack_pair(c_q, c_i)
    return memories


class Sizes(unittest.TestCase):

    def test_derived_sizes(self):
        # WDLY = ceil(23 / 4) = 6 and OFF = 4 x 6 - 23 = 1
        self.assertEqual((model.LANES, model.WDLY, model.OFF), (24, 6, 1))

    def test_lanes_fit_the_strides(self):
        self.assertLessEqual(model.LANES, model.COH_STRIDE)
        self.assertLessEqual(model.LANES, model.RAW_STRIDE)

    def test_last_group(self):
        # (N - 1) x 137 + WDLY + L - 1 = 137 + 6 + 8 - 1
        config = model.Config(nsb_m1=1, sb_period=137, sb_words=1)
        self.assertEqual(config.last_group, 150)


class SineTable(unittest.TestCase):

    def test_table_matches_definition(self):
        for a, entry in enumerate(model.SINE_TABLE):
            self.assertEqual(entry, math.floor(63 * math.sin(2 * math.pi * a / 256) + 0.5))

    def test_quadrants(self):
        self.assertEqual([model.sine(b) for b in (0, 16, 64, 80, 128, 192, 240)],
                         [0, 24, 63, 58, 0, -63, -24])
        self.assertEqual([model.cosine(b) for b in (0, 32, 64, 128, 224)],
                         [63, 45, 0, -63, 45])


class Derotation(unittest.TestCase):

    def test_zero_phase(self):
        # yI = 630 -> 646 >> 5 = 20, yQ = -315 -> -299 >> 5 = -10
        self.assertEqual(model.derotate((10, -5), 0x0000), (20, -10))

    def test_quarter_turns(self):
        # 90 degrees: cos 0, sin 63, so yI = 63 Q and yQ = -63 I
        self.assertEqual(model.derotate((10, -5), 0x4000), (-10, -20))
        # 270 degrees: cos 0, sin -63
        self.assertEqual(model.derotate((10, -5), 0xC000), (10, 20))

    def test_half_rounds_up(self):
        # 16 x 63 = 1008 is 31.5 x 32
        self.assertEqual(model.derotate((16, -16), 0x0000), (32, -31))

    def test_only_phase_top_byte_counts(self):
        self.assertEqual(model.derotate((10, -5), 0x00FF), model.derotate((10, -5), 0x0000))

    def test_saturation(self):
        # 45 degrees: sin = cos = 45, yI = 31 x 90 = 2790 -> 87
        self.assertEqual(model.derotate((31, 31), 0x2000), (63, 0))
        self.assertEqual(model.derotate((-32, -32), 0x2000), (-64, 0))

    def test_nco_wraps(self):
        config = model.Config(nco_phase=0xFFF0, nco_freq=0x8008)
        self.assertEqual([model.nco_phase(config, m) for m in range(3)], [0xFFF0, 0x7FF8, 0x0000])

    def test_group_layout(self):
        samples = [(1, -1), (-32, 31), (5, 0), (0, -6)]
        word = model.pack_group(samples)
        self.assertEqual(word & 0xFFF, 0xFC1)
        self.assertEqual(model.unpack_group(word), samples)


class Template(unittest.TestCase):

    def test_nibbles(self):
        self.assertEqual(model.expand_nibble(0x0), [1, 0, 0, 0])
        self.assertEqual(model.expand_nibble(0x5), [0, -1, 0, 0])
        self.assertEqual(model.expand_nibble(0xB), [0, -1, 0, 1])
        self.assertEqual(model.expand_nibble(0xE), [1, 0, -1, 0])

    def test_word_order(self):
        chips = model.expand_template([0x000000B5])
        self.assertEqual(len(chips), 32)
        self.assertEqual(chips[:8], [0, -1, 0, 0, 0, -1, 0, 1])
        self.assertEqual(chips[8:12], [1, 0, 0, 0])


class Lanes(unittest.TestCase):

    def test_two_taps(self):
        # chips +1 at 0, -1 at 5, +1 at 7 and d[m] = (m, -m), starting at d[1 + k]:
        # C[k] = (1 + k) - (6 + k) + (8 + k) = 3 + k
        chips = model.expand_template([0x000000B0])[:8]
        samples = [(m, -m) for m in range(64)]
        lanes, clips = model.correlate(chips, samples, model.OFF)
        self.assertEqual(len(lanes), 24)
        self.assertEqual(clips, [False] * 24)
        self.assertEqual(lanes[0], (3, -3))
        self.assertEqual(lanes[1], (4, -4))
        self.assertEqual(lanes[23], (26, -26))

    def test_lane_reach(self):
        # Sub-burst 1 with P = 137 starts at sample 4 x 137 + 1 = 549. Lane 0 reads
        # samples 549 to 580, lane 23 reads 572 to 603, the last sample of group 150.
        samples = [(0, 0)] * 604
        samples[548] = (50, 50)
        samples[549] = (1, 0)
        samples[603] = (0, 1)
        lanes, _ = model.correlate([1] * 32, samples, 4 * 137 + model.OFF)
        self.assertEqual(lanes[0], (1, 0))
        self.assertEqual(lanes[23], (0, 1))
        self.assertEqual(lanes[1:23], [(0, 0)] * 22)

    def test_clamp_after_every_add(self):
        # 33 cycles of +252 reach 8191, then one cycle of -252 leaves 7939.
        # A clamp only at the end would give 8064.
        chips = [1] * (4 * 33) + [-1] * 4
        samples = [(63, -64)] * 200
        lanes, clips = model.correlate(chips, samples, model.OFF)
        self.assertEqual(lanes[0], (7939, -7936))
        self.assertTrue(clips[0])

    def test_clip_stays_on_rail(self):
        # 40 cycles of (+252, -256): I passes 8191 in cycle 33, Q lands on -8192 in cycle 32
        # and passes it in cycle 33.
        lanes, clips = model.correlate([1] * (4 * 40), [(63, -64)] * 200, model.OFF)
        self.assertEqual(lanes[0], (8191, -8192))
        self.assertEqual(clips, [True] * 24)

    def test_sums_on_the_rails_do_not_clip(self):
        # Lane 0 over 33 cycles: I = 130 x 63 + 1 = 8191 and Q = 128 x -64 = -8192 after
        # cycle 32, so the last add of Q gives -8192 + 0. One more LSB of I passes the rail.
        samples = [(0, 0)] * 200
        for n in range(132):
            sample_i = 63 if n < 130 else (1 if n == 130 else 0)
            sample_q = -64 if n < 128 else 0
            samples[model.OFF + n] = (sample_i, sample_q)
        lanes, clips = model.correlate([1] * 132, samples, model.OFF)
        self.assertEqual(lanes[0], (8191, -8192))
        self.assertEqual(clips, [False] * 24)

        samples[model.OFF + 131] = (1, 0)
        lanes, clips = model.correlate([1] * 132, samples, model.OFF)
        self.assertEqual(lanes[0], (8191, -8192))
        self.assertTrue(clips[0])
        self.assertEqual(clips[1:], [False] * 23)

    def test_first_add_never_clips(self):
        # The first add replaces the accumulator with at most 4 x 64.
        lanes, clips = model.correlate([1, 1, 1, 1], [(-64, 63)] * 40, model.OFF)
        self.assertEqual(lanes[0], (-256, 252))
        self.assertEqual(clips, [False] * 24)


class Fold(unittest.TestCase):

    def test_coherent_sum_saturates_per_half(self):
        config = model.Config(nsb_m1=4, fp_thresh=1)
        memories = model.Memories()
        for j in range(5):
            model.fold(config, memories, j, [(8000, -8000)] * model.LANES)
        self.assertEqual(model.unpack_pair(memories.coh[0]), (32767, -32768))
        self.assertEqual(memories.eng[0], 5 * 128000000)

    def test_energy_saturates_at_word_limit(self):
        config = model.Config(nsb_m1=31)
        memories = model.Memories()
        for j in range(31):
            model.fold(config, memories, j, [(-8192, -8192)] * model.LANES)
        self.assertEqual(memories.eng[0], (1 << 32) - (1 << 27))
        model.fold(config, memories, 31, [(-8192, -8192)] * model.LANES)
        self.assertEqual(memories.eng[0], 0xFFFFFFFF)

    def test_new_segment_overwrites(self):
        config = model.Config(nseg_m1=1, fp_thresh=100)
        memories = model.Memories()
        model.fold(config, memories, 0, [(3, 4)] * model.LANES)
        first_path = model.fold(config, memories, 1, [(0, 0)] * 5 + [(-6, 8)] * 19)
        self.assertEqual(first_path, 5)
        self.assertEqual(memories.coh[32 + 5], 0x0008FFFA)
        self.assertEqual(memories.eng[5], 25 + 100)
        raw, address = memories.raw_location(1, 5)
        self.assertIs(raw, memories.raw[0])
        self.assertEqual(address, 37)
        self.assertEqual(raw[address], 0x0008FFFA)

    def test_strides_stay_at_32_words(self):
        # Segment 1 and RAW slot 1 start at word 32, so words 24 to 31 stay unwritten.
        config = model.Config(nseg_m1=1)
        memories = model.Memories()
        model.fold(config, memories, 0, [(1, 1)] * model.LANES)
        model.fold(config, memories, 1, [(1, 1)] * model.LANES)
        self.assertEqual(memories.coh[24:32], [None] * 8)
        self.assertEqual(memories.raw[0][24:32], [None] * 8)
        self.assertEqual(memories.eng[24:], [None] * 232)
        self.assertEqual(memories.coh[55], 0x00010001)
        self.assertIsNone(memories.coh[56])

    def test_slot_wraps_after_32_subbursts(self):
        memories = model.Memories()
        self.assertEqual(memories.raw_location(31, 23)[1], 7 * 32 + 23)
        self.assertIs(memories.raw_location(31, 23)[0], memories.raw[3])
        self.assertEqual(memories.raw_location(33, 23)[1], 32 + 23)
        self.assertIs(memories.raw_location(33, 23)[0], memories.raw[0])

    def test_first_measurement_fold_writes_without_reading(self):
        memories = model.Memories()
        with self.assertRaises(model.ModelError):
            model.fold(model.Config(nsb_m1=1), memories, 1, [(0, 0)] * model.LANES)


class Check(unittest.TestCase):
    # ENG peak 4000 at tap 12, first path 1000 at tap 10 (level 4000 >> 2),
    # ET = (1000 >> 1) // 2 = 250, early window taps 6 to 8

    eng = {10: 1000, 12: 4000}

    def decide(self, raw_tap7=(0, 0), first_paths=(10, 12), lost=False, **fields):
        memories = profile_memories(self.eng, [{7: raw_tap7}, {}])
        return model.check(tiny_config(**fields), memories, list(first_paths), lost)

    def test_accept(self):
        decision = self.decide(raw_tap7=(10, 12))
        self.assertEqual((decision.fp_p, decision.e_fp, decision.et, decision.e_early),
                         (10, 1000, 250, 244))
        self.assertEqual(decision.code, model.ACCEPT)

    def test_early_energy(self):
        decision = self.decide(raw_tap7=(11, 12))
        self.assertEqual(decision.e_early, 265)
        self.assertEqual(decision.code, model.EARLY_ENERGY)

    def test_guard_taps_are_not_read(self):
        memories = profile_memories(self.eng, [{9: (100, 100)}, {}])
        decision = model.check(tiny_config(), memories, [10, 12])
        self.assertEqual(decision.code, model.ACCEPT)

    def test_spread_before_early_energy(self):
        self.assertEqual(self.decide(raw_tap7=(11, 12), spread_max=1).code, model.SPREAD)

    def test_unobservable_before_spread(self):
        decision = self.decide(raw_tap7=(11, 12), spread_max=1, early=11, guard=0)
        self.assertEqual(decision.code, model.UNOBSERVABLE)
        self.assertIsNone(decision.e_early)

    def test_no_path_before_unobservable(self):
        decision = self.decide(first_paths=(None, None), early=11, guard=0)
        self.assertEqual(decision.code, model.NO_PATH)

    def test_sample_lost_first(self):
        decision = self.decide(raw_tap7=(11, 12), first_paths=(None, None), lost=True)
        self.assertEqual(decision.code, model.SAMPLE_LOST)

    def test_empty_profile(self):
        memories = profile_memories({}, [{}, {}])
        decision = model.check(tiny_config(), memories, [None, None])
        self.assertEqual((decision.code, decision.fp_p), (model.NO_PATH, 0))

    def test_top_tap(self):
        # Peak and first path at tap 23: ET = (4000 >> 1) // 2 = 1000, early window
        # taps 15 to 20, and tap 20 carries exactly ET. Taps 24 and up are never written.
        memories = profile_memories({23: 4000}, [{20: (30, 10), 21: (100, 100)}, {}])
        decision = model.check(tiny_config(early=8, guard=2), memories, [23, 23])
        self.assertEqual((decision.fp_p, decision.et, decision.e_early), (23, 1000, 1000))
        self.assertEqual(decision.code, model.ACCEPT)
        self.assertIsNone(memories.eng[24])

    def test_reads_only_stored_subbursts(self):
        config = tiny_config(nsb_m1=2)
        memories = profile_memories(self.eng, [{}, {}])
        with self.assertRaises(model.ModelError):
            model.check(config, memories, [10, 12, 10])


class Saturated(unittest.TestCase):
    # ENG peak at the word limit on tap 12, first path 2^30 at tap 10 (level (2^32 - 1) >> 2 = 2^30 - 1),
    # ET = (2^30 >> 1) // 2 = 2^28, early window taps 6 to 8. (12000, 12000) at tap 7 is above ET.

    eng = {10: 1 << 30, 12: model.WORD_MAX}

    def decide(self, peak=model.WORD_MAX, raw_tap7=(0, 0), first_paths=(10, 12), lost=False, **fields):
        memories = profile_memories({10: 1 << 30, 12: peak}, [{7: raw_tap7}, {}])
        return model.check(tiny_config(**fields), memories, list(first_paths), lost)

    def test_word_limit_is_saturated(self):
        decision = self.decide()
        self.assertEqual((decision.e_max, decision.fp_p, decision.et), (model.WORD_MAX, 10, 1 << 28))
        self.assertEqual(decision.code, model.SATURATED)

    def test_one_below_limit_is_not(self):
        decision = self.decide(peak=model.WORD_MAX - 1)
        self.assertEqual((decision.fp_p, decision.et), (10, 1 << 28))
        self.assertEqual(decision.code, model.ACCEPT)

    def test_one_below_limit_keeps_early_energy(self):
        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, raw_tap7=(12000, 12000)).code,
                         model.EARLY_ENERGY)

    def test_before_early_energy(self):
        decision = self.decide(raw_tap7=(12000, 12000))
        self.assertGreater(decision.e_early, decision.et)
        self.assertEqual(decision.code, model.SATURATED)

    def test_before_spread(self):
        decision = self.decide(first_paths=(10, 20))
        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, first_paths=(10, 20)).code, model.SPREAD)
        self.assertEqual(decision.code, model.SATURATED)

    def test_before_unobservable(self):
        decision = self.decide(early=11, guard=0)
        self.assertEqual(self.decide(peak=model.WORD_MAX - 1, early=11, guard=0).code, model.UNOBSERVABLE)
        self.assertIsNone(decision.e_early)
        self.assertEqual(decision.code, model.SATURATED)

    def test_before_every_later_code_at_once(self):
        decision = self.decide(raw_tap7=(12000, 12000), first_paths=(10, 20), early=11, guard=0)
        self.assertEqual(decision.code, model.SATURATED)

    def test_no_path_wins(self):
        self.assertEqual(self.decide(first_paths=(None, None)).code, model.NO_PATH)

    def test_sample_lost_wins(self):
        self.assertEqual(self.decide(first_paths=(None, None), lost=True).code, model.SAMPLE_LOST)
        self.assertEqual(self.decide(lost=True).code, model.SAMPLE_LOST)

    def test_reject_hides_timestamp(self):
        decision = self.decide()
        self.assertEqual(model.result_word(tiny_config(), decision, t0=777), 0x0600000000000000)

    def test_folded_sum_at_and_below_limit(self):
        # 31 x 2^27 + 2 x 8191^2 + 181^2 + 2^2 is 2^32 - 1 with no clipping, and
        # 8190 and (211, 68) in place of the last two lanes give 2^32 - 2.
        config = model.Config(nseg_m1=1, nsb_m1=16, fp_thresh=1 << 26, fp_shift=1, early=1)
        for last, limit in (([(8191, 8191), (181, 2)], model.WORD_MAX),
                            ([(8191, 8190), (211, 68)], model.WORD_MAX - 1)):
            memories = model.Memories()
            first_paths = []
            lanes = [(-8192, -8192)] * 31 + last + [(0, 0)]
            for j, lane in enumerate(lanes):
                first_paths.append(model.fold(config, memories, j, [(0, 0)] * 5 + [lane] * 19))
            decision = model.check(config, memories, first_paths)
            self.assertEqual(memories.eng[5], limit)
            self.assertEqual(decision.code, model.SATURATED if limit == model.WORD_MAX else model.ACCEPT)


class Clipped(unittest.TestCase):
    # The profile of Check: ENG peak 4000 at tap 12, first path 1000 at tap 10,
    # ET = 250, early window taps 6 to 8. Only the clip flag differs.

    eng = {10: 1000, 12: 4000}

    def decide(self, clipped, raw_tap7=(0, 0), first_paths=(10, 12), lost=False, **fields):
        memories = profile_memories(self.eng, [{7: raw_tap7}, {}])
        return model.check(tiny_config(**fields), memories, list(first_paths), lost, clipped)

    def test_clip_alone_is_saturated(self):
        self.assertEqual(self.decide(False).code, model.ACCEPT)
        decision = self.decide(True)
        self.assertLess(decision.e_max, model.WORD_MAX)
        self.assertTrue(decision.clipped)
        self.assertEqual((decision.code, decision.fp_p), (model.SATURATED, 10))

    def test_before_early_energy(self):
        self.assertEqual(self.decide(False, raw_tap7=(11, 12)).code, model.EARLY_ENERGY)
        self.assertEqual(self.decide(True, raw_tap7=(11, 12)).code, model.SATURATED)

    def test_before_spread(self):
        self.assertEqual(self.decide(False, first_paths=(10, 20)).code, model.SPREAD)
        self.assertEqual(self.decide(True, first_paths=(10, 20)).code, model.SATURATED)

    def test_before_unobservable(self):
        self.assertEqual(self.decide(False, early=11, guard=0).code, model.UNOBSERVABLE)
        decision = self.decide(True, early=11, guard=0)
        self.assertIsNone(decision.e_early)
        self.assertEqual(decision.code, model.SATURATED)

    def test_no_path_wins(self):
        self.assertEqual(self.decide(True, first_paths=(None, None)).code, model.NO_PATH)

    def test_sample_lost_wins(self):
        self.assertEqual(self.decide(True, lost=True).code, model.SAMPLE_LOST)
        self.assertEqual(self.decide(True, first_paths=(None, None), lost=True).code, model.SAMPLE_LOST)

    def test_reject_hides_timestamp(self):
        self.assertEqual(model.result_word(tiny_config(), self.decide(True), t0=777), 0x0600000000000000)


def raw_groups(config, raw):
    samples = [(max(-32, min(31, i)), max(-32, min(31, q))) for i, q in raw]
    return [model.pack_group(samples[4 * g:4 * g + 4]) for g in range(config.groups)]


def add_path(config, words, raw, tap, pulse, subbursts=None):
    # pulse(j, c) gives the raw (I, Q) of the c-th nonzero chip of sub-burst j, before the chip sign
    for j in subbursts if subbursts is not None else range(config.subbursts):
        chips = model.expand_template(words[j * config.sb_words:(j + 1) * config.sb_words])
        nonzero = [n for n, chip in enumerate(chips) if chip]
        for c, n in enumerate(nonzero):
            m = 4 * j * config.sb_period + model.OFF + tap + n
            pulse_i, pulse_q = pulse(j, c)
            raw[m] = (raw[m][0] + chips[n] * pulse_i, raw[m][1] + chips[n] * pulse_q)


class ClippedMeasurement(unittest.TestCase):
    # Word 0x9A3C51E7 has 12 nonzero chips, so 15 of them give 180 chips. At zero NCO phase a raw
    # 15, 23, 24 or 31 derotates to 30, 45, 47 or 61 for either chip sign, and every chip of the
    # path at tap 12 adds with the same sign, so its lane only passes a rail by clipping.
    #   I = 30 + 53 x 47 + 126 x 45 = 8191, and one more 47 in place of a 45 gives 8193
    #   Q = -(46 x 47 + 134 x 45) = -8192
    #   ENG = 8191^2 + 8192^2 = 134,201,345 for each sub-burst, above fp_thresh 2^26

    tap = 12
    word = 0x9A3C51E7

    def config(self, **fields):
        config = model.Config(sb_period=170, sb_words=15, fp_thresh=1 << 26, fp_shift=1,
                              spread_max=2, early=8, guard=2, early_shift=1)
        for name, value in fields.items():
            setattr(config, name, value)
        return config

    @staticmethod
    def rail_i(c, more=0):
        return 15 if c == 0 else (24 if c <= 53 + more else 23)

    @staticmethod
    def rail_q(c):
        return -24 if c < 46 else -23

    def run_paths(self, config, pulses):
        # pulses holds one pulse function per sub-burst
        words = [self.word] * config.words
        raw = [(0, 0)] * (4 * config.groups)
        for j, pulse in enumerate(pulses):
            add_path(config, words, raw, self.tap, pulse, (j,))
        return model.measure(config, words, raw_groups(config, raw))

    def exact(self, j, c):
        return self.rail_i(c), self.rail_q(c)

    def one_over(self, j, c):
        return self.rail_i(c, more=1), self.rail_q(c)

    def clipped_taps(self, result):
        return [(j, k) for j, flags in enumerate(result.clips) for k, flag in enumerate(flags) if flag]

    def test_rails_reached_exactly(self):
        result = self.run_paths(self.config(), [self.exact])
        self.assertEqual(result.lanes[0][self.tap], (8191, -8192))
        self.assertEqual(result.memories.eng[self.tap], 134201345)
        self.assertEqual(self.clipped_taps(result), [])
        self.assertEqual((result.decision.code, result.decision.fp_p), (model.ACCEPT, self.tap))

    def test_clip_in_the_last_add(self):
        # The drained word is the same as above, only the clip differs.
        result = self.run_paths(self.config(), [self.one_over])
        self.assertEqual(result.lanes[0][self.tap], (8191, -8192))
        self.assertEqual(self.clipped_taps(result), [(0, self.tap)])
        self.assertEqual((result.decision.code, result.decision.fp_p), (model.SATURATED, self.tap))

    def test_clip_that_stays_on_rail(self):
        # 61 per chip passes 8191 in word 12 (11 x 12 x 61 = 8052) and the lane holds the rail.
        result = self.run_paths(self.config(), [lambda j, c: (31, self.rail_q(c))])
        self.assertEqual(result.lanes[0][self.tap], (8191, -8192))
        self.assertIn((0, self.tap), self.clipped_taps(result))
        self.assertEqual(result.decision.code, model.SATURATED)

    def test_clip_that_leaves_rail(self):
        # 13 words of +61 per chip clip I (156 x 61 = 9516), and the last 2 words arrive
        # inverted: 8191 - 24 x 61 = 6727. Q = 180 x -45 = -8100 never reaches its rail.
        result = self.run_paths(self.config(), [lambda j, c: (31 if c < 156 else -31, -23)])
        self.assertEqual(result.lanes[0][self.tap], (6727, -8100))
        self.assertIn((0, self.tap), self.clipped_taps(result))
        self.assertFalse(any(part in (-8192, 8191) for lane in result.lanes[0] for part in lane))
        self.assertLess(result.decision.e_max, model.WORD_MAX)
        self.assertEqual((result.decision.code, result.decision.fp_p), (model.SATURATED, self.tap))
        before = model.check(result.config, result.memories, result.first_paths)
        self.assertEqual(before.code, model.ACCEPT)

    def test_clip_in_one_subburst_of_three(self):
        # E_max = 3 x 134,201,345 = 402,604,035
        config = self.config(nsb_m1=2)
        result = self.run_paths(config, [self.exact, self.one_over, self.exact])
        self.assertEqual(self.clipped_taps(result), [(1, self.tap)])
        self.assertEqual(result.decision.e_max, 402604035)
        self.assertEqual(result.first_paths, [self.tap] * 3)
        self.assertEqual(result.decision.code, model.SATURATED)
        self.assertEqual(model.check(config, result.memories, result.first_paths).code, model.ACCEPT)

    def test_review_example(self):
        # A path at tap 14 with I = Q = 31 and an earlier one at tap 8 with I = Q = 14 in four
        # sub-bursts. Lane 14 clips to (8191, 8191) in each, so E_max = 4 x 134,184,962 and the
        # level is 134,184,962. The pins clip where the paths overlap, so ENG at tap 8 depends on the
        # keystream. This one gives 146,537,118 at tap 8, which passes the level.
        config = model.Config(nsb_m1=3, sb_period=170, sb_words=15, fp_thresh=1 << 26, fp_shift=2,
                              spread_max=31, early=3, guard=1, early_shift=1)
        rng = random.Random(1)
        words = [rng.getrandbits(32) for _ in range(config.words)]
        raw = [(0, 0)] * (4 * config.groups)
        add_path(config, words, raw, 14, lambda j, c: (31, 31))
        add_path(config, words, raw, 8, lambda j, c: (14, 14))
        result = model.measure(config, words, raw_groups(config, raw))

        self.assertEqual([lanes[14] for lanes in result.lanes], [(8191, 8191)] * 4)
        self.assertTrue(all(flags[14] for flags in result.clips))
        self.assertEqual(result.memories.eng[8], 146537118)
        self.assertEqual(result.first_paths, [14] * 4)
        before = model.check(config, result.memories, result.first_paths)
        self.assertEqual((before.code, before.fp_p), (model.ACCEPT, 8))
        self.assertEqual((result.decision.code, result.decision.fp_p), (model.SATURATED, 8))


class Result(unittest.TestCase):

    def test_timestamp_wraps_below_zero(self):
        decision = model.Decision(model.ACCEPT, 3, 0, 0, 0, 0, 3, 3)
        config = model.Config(ant_delay=10)
        self.assertEqual(model.result_word(config, decision), 0x00FFFFFFFFFFFFFA)

    def test_timestamp_wraps_at_counter_end(self):
        decision = model.Decision(model.ACCEPT, 3, 0, 0, 0, 0, 3, 3)
        config = model.Config(ant_delay=0)
        self.assertEqual(model.result_word(config, decision, t0=(1 << 54) - 1), 0)

    def test_reject_hides_timestamp(self):
        decision = model.Decision(model.SPREAD, 3, 0, 0, 0, 0, 3, 9)
        self.assertEqual(model.result_word(model.Config(), decision, t0=12345), 0x0400000000000000)


class Readout(unittest.TestCase):

    def test_order_with_two_segments(self):
        # Three times 24 words in 36 beats. Segment 1 is read from word 32 on.
        config = model.Config(nseg_m1=1, readout=1)
        memories = model.Memories()
        for segment in range(2):
            for k in range(24):
                memories.coh[32 * segment + k] = 0x1000 + 32 * segment + k
        for k in range(24):
            memories.eng[k] = 0x2000 + k
        beats = model.readout_beats(config, memories)
        self.assertEqual(len(beats), 36)
        self.assertEqual(beats[11], 0x0000101700001016)
        self.assertEqual(beats[12], 0x0000102100001020)
        self.assertEqual(beats[23], 0x0000103700001036)
        self.assertEqual(beats[24], 0x0000200100002000)
        self.assertEqual(beats[35], 0x0000201700002016)


class Measurement(unittest.TestCase):

    def test_single_path(self):
        config = model.Config(sb_period=137, sb_words=1, nco_phase=0x4000, nco_freq=0x0100,
                              fp_thresh=20000, fp_shift=1, spread_max=0, early=2, guard=0,
                              early_shift=0, ant_delay=9, readout=1)
        words = [0x9A3C51E7]
        chips = model.expand_template(words)
        tap = 21
        received = [0j] * (4 * config.groups)
        for n, chip in enumerate(chips):
            phase = 2 * math.pi * model.nco_phase(config, model.OFF + tap + n) / 65536
            received[model.OFF + tap + n] = 12 * chip * complex(math.cos(phase), math.sin(phase))
        groups = []
        for g in range(config.groups):
            samples = [(round(x.real), round(x.imag)) for x in received[4 * g:4 * g + 4]]
            groups.append(model.pack_group(samples))

        result = model.measure(config, words, groups)
        self.assertEqual(result.decision.code, model.ACCEPT)
        self.assertEqual(result.decision.fp_p, tap)
        # TS = OFF + 21 - 9, then 24 COH and 24 ENG words in 24 beats
        self.assertEqual(result.beats[0], 13)
        eng = result.memories.eng
        coh = result.memories.coh
        self.assertEqual(len(result.beats), 25)
        self.assertEqual(result.beats[12], (coh[23] << 32) | coh[22])
        self.assertEqual(result.beats[13], (eng[1] << 32) | eng[0])
        self.assertEqual(result.beats[24], (eng[23] << 32) | eng[22])

    def test_configuration_word(self):
        config = model.Config(nseg_m1=7, nsb_m1=31, sb_period=1023, sb_words=15,
                              fp_thresh=(1 << 28) - 1, ant_delay=0xABCD, readout=1)
        word = config.word()
        self.assertLess(word, 1 << model.CFG_BITS)
        self.assertEqual((word >> 102) & 0xFFFF, 0xABCD)
        self.assertEqual(model.Config.from_word(word), config)

    def test_validity_bounds(self):
        # 8 x sb_words + 2 x 24 + 2 must not exceed sb_period
        self.assertTrue(model.Config(sb_period=137, sb_words=10, early=8, guard=7).valid())
        self.assertFalse(model.Config(sb_period=137, sb_words=11).valid())
        self.assertTrue(model.Config(sb_period=138, sb_words=11).valid())
        self.assertTrue(model.Config(sb_period=170, sb_words=15).valid())
        self.assertFalse(model.Config(sb_period=169, sb_words=15).valid())
        self.assertFalse(model.Config(sb_period=136, sb_words=1).valid())
        self.assertFalse(model.Config(sb_words=0).valid())
        self.assertFalse(model.Config(early=9).valid())
        self.assertFalse(model.Config(early=3, guard=3).valid())


if __name__ == "__main__":
    unittest.main()
