#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "model"))

import srr_model as model  # noqa: E402

CASES = HERE / "cases"


# STIMULUS
@dataclass
class Ray:
    tap: int                       # peaks at this tap, so the delay is OFF + tap samples
    gain: complex
    subbursts: object = None       # sub-bursts that carry the ray, None for all


@dataclass
class Channel:
    rays: list
    noise: float = 0.4             # standard deviation per component, LSB
    tail_groups: int = 0           # full-scale samples at the end of the last sub-burst
    words: list = None             # keystream, drawn with the noise when None
    edits: dict = field(default_factory=dict)      # sample index: (I, Q) added after quantization


@dataclass
class Case:
    name: str
    config: model.Config
    channels: list
    expect: list = field(default_factory=list)     # (code, fp_p or None) per measurement
    check: object = None                           # extra test of the measurements


def polar(amplitude, degrees):
    return cmath.rect(amplitude, math.radians(degrees))


def peak_energy(amplitude, sb_words):
    # A ray's expected correlation peak: 63/32 derotation gain and 1.5 pulses a window cycle
    return round((amplitude * 63 / 32 * 1.5 * 8 * sb_words) ** 2)


def quantize(value):
    return max(-32, min(31, math.floor(value + 0.5)))


def raw_samples(config, words, channel, rng):
    count = 4 * config.groups
    signal = [0j] * count
    period = 4 * config.sb_period

    for j in range(config.subbursts):
        chips = model.expand_template(words[j * config.sb_words:(j + 1) * config.sb_words])
        for ray in channel.rays:
            if ray.subbursts is not None and j not in ray.subbursts:
                continue
            start = j * period + model.OFF + ray.tap
            for n, chip in enumerate(chips):
                if chip:
                    signal[start + n] += chip * ray.gain

    tail_start = count - 4 * channel.tail_groups
    samples = []
    for m in range(count):
        angle = 2 * math.pi * model.nco_phase(config, m) / 65536
        value = signal[m] * complex(math.cos(angle), math.sin(angle))
        if m >= tail_start:
            value = complex(rng.choice((-40, 40)), rng.choice((-40, 40)))
        sample_i = quantize(value.real + rng.gauss(0, channel.noise))
        sample_q = quantize(value.imag + rng.gauss(0, channel.noise))
        samples.append((sample_i, sample_q))

    for m, (add_i, add_q) in channel.edits.items():
        sample_i = samples[m][0] + add_i
        sample_q = samples[m][1] + add_q
        if not (-32 <= sample_i <= 31 and -32 <= sample_q <= 31):
            raise SystemExit(f"edit of sample {m} leaves the 6-bit range")
        samples[m] = (sample_i, sample_q)
    return samples


def synthesize(config, words, channel, rng):
    samples = raw_samples(config, words, channel, rng)
    return [model.pack_group(samples[4 * n:4 * n + 4]) for n in range(len(samples) // 4)]


# CASES
def smoke():
    config = model.Config(nseg_m1=0, nsb_m1=1, sb_period=137, sb_words=4,
                          nco_freq=0x0123, nco_phase=0x4000,
                          fp_thresh=peak_energy(14, 4) // 6, fp_shift=2, spread_max=2,
                          early=6, guard=3, early_shift=2, ant_delay=5)
    channel = Channel([Ray(10, polar(14, 30))])
    return Case("smoke", config, [channel], [(model.ACCEPT, 10)])


def workload():
    config = model.Config(nseg_m1=1, nsb_m1=19, sb_period=137, sb_words=8,
                          nco_freq=0xFF9C, nco_phase=0x1234,
                          fp_thresh=peak_energy(12, 8) // 4, fp_shift=2, spread_max=3,
                          early=8, guard=0, early_shift=1, ant_delay=0x0100)
    first = Channel([Ray(12, polar(12, -40)), Ray(17, polar(5, 100))])
    second = Channel([Ray(17, polar(13, 75)), Ray(23, polar(7, 10))])
    return Case("workload", config, [first, second], [(model.ACCEPT, 12), (model.ACCEPT, 17)])


def rejects():
    # The injected early ray carries a quarter of the true path's energy in two of
    # eight sub-bursts: above ET (an eighth) yet below fp_thresh and the profile level.
    config = model.Config(nseg_m1=0, nsb_m1=7, sb_period=137, sb_words=4,
                          nco_freq=0x0040, nco_phase=0x9000,
                          fp_thresh=peak_energy(14, 4) * 45 // 100, fp_shift=1, spread_max=2,
                          early=8, guard=3, early_shift=3, ant_delay=3)
    channels = [
        Channel([Ray(14, polar(14, 20))]),
        Channel([Ray(14, polar(2, 20))]),
        Channel([Ray(5, polar(14, 200))]),
        Channel([Ray(12, polar(14, 90), range(0, 4)), Ray(18, polar(14, 90), range(4, 8))]),
        Channel([Ray(20, polar(14, -60)), Ray(14, polar(7, 45), (2, 5))]),
    ]
    expect = [
        (model.ACCEPT, 14),
        (model.NO_PATH, None),
        (model.UNOBSERVABLE, 5),
        (model.SPREAD, 12),
        (model.EARLY_ENERGY, 20),
    ]
    return Case("rejects", config, channels, expect)


def edges():
    config = model.Config(nseg_m1=1, nsb_m1=2, sb_period=140, sb_words=5,
                          nco_freq=0x0311, nco_phase=0x0000,
                          fp_thresh=peak_energy(13, 5) // 4, fp_shift=2, spread_max=2,
                          early=6, guard=2, early_shift=2, ant_delay=0x0800)
    channels = [
        Channel([Ray(0, polar(13, 0))]),
        Channel([Ray(5, polar(13, 120))]),
        Channel([Ray(6, polar(13, 240))]),
    ]
    expect = [(model.UNOBSERVABLE, 0), (model.UNOBSERVABLE, 5), (model.ACCEPT, 6)]
    return Case("edges", config, channels, expect)


def order():
    config = model.Config(nseg_m1=0, nsb_m1=5, sb_period=150, sb_words=6,
                          nco_freq=0x7F01, nco_phase=0x3333,
                          fp_thresh=peak_energy(10, 6) // 4, fp_shift=2, spread_max=2,
                          early=6, guard=3, early_shift=2, ant_delay=0x0010)
    first = Channel([Ray(10, polar(10, 0)), Ray(13, polar(16, 150))])
    second = Channel([Ray(20, polar(10, 300)), Ray(23, polar(16, 30))])
    return Case("order", config, [first, second], [(model.ACCEPT, 10), (model.ACCEPT, 20)])


def stale():
    config = model.Config(nseg_m1=0, nsb_m1=3, sb_period=137, sb_words=4,
                          nco_freq=0x0200, nco_phase=0xE000,
                          fp_thresh=peak_energy(5, 4) // 3, fp_shift=2, spread_max=31,
                          early=6, guard=3, early_shift=2, ant_delay=0, readout=1)
    strong = Channel([Ray(20, polar(16, 45))], tail_groups=16)
    weak = Channel([Ray(9, polar(5, -100))])
    return Case("stale", config, [strong, weak], [(model.ACCEPT, 20), (model.ACCEPT, 9)])


def saturation():
    # nco_phase 0x0200 and zero frequency put every pulse at (-32, -32) or (31, 31)
    # after the pins, so the derotator clips I. Every accumulator at tap 16 then ends
    # at (-8192, -8192), and 32 sub-bursts of 2^27 bring ENG to exactly 2^32.
    # The period is the shortest that the drain allows with the longest window.
    period = 8 * 15 + 2 * model.LANES + 2
    config = model.Config(nseg_m1=1, nsb_m1=16, sb_period=period, sb_words=15,
                          nco_freq=0x0000, nco_phase=0x0200,
                          fp_thresh=1 << 26, fp_shift=1, spread_max=1,
                          early=8, guard=3, early_shift=1, ant_delay=0x0040, readout=1)
    rotation = cmath.exp(-2j * math.pi * config.nco_phase / 65536)
    channel = Channel([Ray(16, -40 * (1 + 1j) * rotation)])
    return Case("saturation", config, [channel], [(model.SATURATED, 16)], check_saturation)


def check_saturation(results):
    result = results[0]
    eng = result.memories.eng
    coh_i, coh_q = model.unpack_pair(result.memories.coh[16])
    partial = sum(i * i + q * q for i, q in (lanes[16] for lanes in result.lanes[:32]))
    assert all(lanes[16] == (-8192, -8192) for lanes in result.lanes), "lane not saturated"
    assert all(clips[16] for clips in result.clips), "lane 16 does not clip in every sub-burst"
    assert partial == 1 << 32, "ENG does not reach 2^32 exactly"
    assert eng[16] == model.WORD_MAX
    assert (coh_i, coh_q) == (-32768, -32768)
    assert any(-64 in sample for sample in result.samples), "derotator never clips"


def readout():
    config = model.Config(nseg_m1=2, nsb_m1=1, sb_period=150, sb_words=6,
                          nco_freq=0x0A0A, nco_phase=0x5555,
                          fp_thresh=peak_energy(12, 6) // 4, fp_shift=2, spread_max=2,
                          early=5, guard=2, early_shift=2, ant_delay=0x0020, readout=1)
    channel = Channel([Ray(15, polar(12, 200)), Ray(19, polar(6, 20))])
    return Case("readout", config, [channel], [(model.ACCEPT, 15)])


def threshold():
    # The first measurement carries its early ray in the last sub-burst and the last
    # window tap only. The other two put the early-window energy exactly at ET and one
    # above it. Zero NCO phase and frequency keep the derotation per component.
    config = model.Config(nseg_m1=0, nsb_m1=7, sb_period=137, sb_words=4,
                          nco_freq=0x0000, nco_phase=0x0000,
                          fp_thresh=peak_energy(14, 4) * 45 // 100, fp_shift=1, spread_max=2,
                          early=6, guard=2, early_shift=3, ant_delay=0x0021)
    rng = random.Random(2208)
    late = Channel([Ray(14, polar(14, 20)), Ray(11, polar(7, 110), (7,))])
    at = exact_early_channel(config, rng, 0, path_tap=14, early_tap=10, subburst=3)
    above = exact_early_channel(config, rng, 1, path_tap=14, early_tap=8, subburst=0)
    expect = [(model.EARLY_ENERGY, 14), (model.ACCEPT, 14), (model.EARLY_ENERGY, 14)]
    return Case("threshold", config, [late, at, above], expect, check_threshold)


def check_threshold(results):
    late, at, above = (result.decision for result in results)
    config = results[0].config
    lanes = results[0].lanes
    window = range(late.fp_p - config.early, late.fp_p - config.guard)
    earlier = [lanes[j][k] for j in range(config.subbursts - 1) for k in window]
    assert all(i * i + q * q <= late.et for i, q in earlier), "early energy before the last sub-burst"
    assert sum(x * x for x in lanes[-1][window[0]]) <= late.et, "early energy at the first window tap"
    assert at.e_early == at.et, "early energy is not exactly ET"
    assert above.e_early == above.et + 1, "early energy is not exactly ET + 1"


def lane_value(config, words, samples, subburst, tap):
    chips = model.expand_template(words[subburst * config.sb_words:(subburst + 1) * config.sb_words])
    start = 4 * subburst * config.sb_period + model.OFF + tap
    total_i = 0
    total_q = 0
    for n, chip in enumerate(chips):
        if chip:
            d_i, d_q = model.derotate(samples[start + n], model.nco_phase(config, start + n))
            total_i += chip * d_i
            total_q += chip * d_q
    return total_i, total_q


def two_squares(value, near):
    # (x, y) with x^2 + y^2 = value and the parities of near, nearest to near first
    pairs = set()
    x = 0
    while x * x <= value:
        y = math.isqrt(value - x * x)
        if x * x + y * y == value:
            for a in (x, -x):
                for b in (y, -y):
                    pairs |= {(a, b), (b, a)}
        x += 1
    pairs = [pair for pair in pairs if (pair[0] - near[0]) % 2 == 0 and (pair[1] - near[1]) % 2 == 0]
    return sorted(pairs, key=lambda pair: (abs(pair[0] - near[0]) + abs(pair[1] - near[1]), pair))


def lane_edits(config, samples, chips, start, free, lane, target):
    # single raw steps on the free samples that move the lane from lane to target, or None
    edited = list(samples)
    edits = {}
    for axis in (0, 1):
        left = target[axis] - lane[axis]
        for n in free:
            if left == 0:
                break
            m = start + n
            direction = 1 if left > 0 else -1
            sample = list(edited[m])
            sample[axis] += chips[n] * direction
            if not -32 <= sample[axis] <= 31:
                continue
            phase = model.nco_phase(config, m)
            old = model.derotate(edited[m], phase)[axis]
            step = chips[n] * (model.derotate(tuple(sample), phase)[axis] - old)
            if 0 < step * direction <= abs(left):
                edited[m] = tuple(sample)
                edits[m] = (sample[0] - samples[m][0], sample[1] - samples[m][1])
                left -= step
        if left != 0:
            return None
    return edits


def exact_early_channel(config, rng, offset, path_tap, early_tap, subburst):
    """A noiseless channel whose early-window energy is exactly ET + offset.

    An early ray brings one lane near the target, and single raw steps then set it. The
    steps only touch samples that the first path's lane multiplies by a zero chip, so
    E_fp and ET stay as they were.
    """
    words = [rng.getrandbits(32) for _ in range(config.words)]
    chips = model.expand_template(words[subburst * config.sb_words:(subburst + 1) * config.sb_words])
    start = 4 * subburst * config.sb_period + model.OFF + early_tap
    lag = path_tap - early_tap
    free = [n for n, chip in enumerate(chips)
            if chip and not (0 <= n - lag < len(chips) and chips[n - lag])]

    # A turn of the channel by 90 degrees gives the same energies, so one quadrant is searched.
    for tenths in range(135, 100, -3):
        for degrees in range(0, 90, 5):
            amplitude = tenths / 10
            channel = Channel([Ray(path_tap, polar(amplitude, degrees)),
                               Ray(early_tap, polar(amplitude * 0.32, degrees + 90), (subburst,))],
                              noise=0, words=words)
            samples = raw_samples(config, words, channel, random.Random(0))
            e_fp = sum(x * x for j in range(config.subbursts)
                       for x in lane_value(config, words, samples, j, path_tap))
            target_energy = (e_fp >> config.early_shift) // config.subbursts + offset
            lane = lane_value(config, words, samples, subburst, early_tap)

            for target in two_squares(target_energy, lane)[:2]:
                edits = lane_edits(config, samples, chips, start, free, lane, target)
                if edits is None:
                    continue
                channel.edits = edits
                result = model.measure(config, words, synthesize(config, words, channel, random.Random(0)))
                if result.decision.et + offset == result.decision.e_early == target_energy:
                    return channel
    raise SystemExit(f"no channel gives an early-window energy of ET + {offset}")


# SATURATED PEAKS
CLIPPED = -40 * (1 + 1j)           # every pulse clips at the pins, so the lane at the ray's tap ends at (-8192, -8192)
LANE_ENERGY_MAX = 1 << 27
HALF_WORD_MAX = (1 << 31) - 1     # bits 30 to 0 set, so a peak test that leaves out bit 31 calls it saturated


def saturated_config(**fields):
    # The longest window at the shortest period, so that a clipped pulse train fills the lane.
    period = 8 * 15 + 2 * model.LANES + 2
    config = model.Config(nseg_m1=1, nsb_m1=16, sb_period=period, sb_words=15,
                          nco_freq=0x0000, nco_phase=0x0000,
                          fp_thresh=1 << 26, fp_shift=1, spread_max=2,
                          early=8, guard=3, early_shift=3, ant_delay=0x0123, readout=1)
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def pulse_lane(chips, gain):
    # Lane of a noiseless ray at its own tap with zero NCO phase and frequency
    pulse = (int(gain.real), int(gain.imag))
    positive = model.derotate(pulse, 0)
    negative = model.derotate((-pulse[0], -pulse[1]), 0)
    plus = chips.count(1)
    minus = chips.count(-1)
    return (plus * positive[0] - minus * negative[0], plus * positive[1] - minus * negative[1])


def energy(lane):
    return lane[0] * lane[0] + lane[1] * lane[1]


def lane_pairs(first, second, total, reach):
    # Lanes within reach of first and second whose energies add up to total, nearest first. Only
    # even moves are tried, because a raw step moves a derotated component by two at most gains.
    moves = [(dx, dy) for dx in range(-reach, reach + 1, 2) for dy in range(-reach, reach + 1, 2)]
    norms = {}
    for dx, dy in moves:
        point = (second[0] + dx, second[1] + dy)
        norms.setdefault(energy(point), []).append(point)
    found = []
    for dx, dy in moves:
        point = (first[0] + dx, first[1] + dy)
        for other in norms.get(total - energy(point), ()):
            distance = abs(dx) + abs(dy) + abs(other[0] - second[0]) + abs(other[1] - second[1])
            found.append((distance, point, other))
    found.sort()
    return [(point, other) for _, point, other in found]


def template(config, words, subburst):
    return model.expand_template(words[subburst * config.sb_words:(subburst + 1) * config.sb_words])


def rail_gain(chips, target):
    # The largest integer pulse whose lane stays inside target on both parts, so no add can clip
    parts = []
    for part in target:
        sign = 1 if part > 0 else -1
        size = max(size for size in range(32) if abs(pulse_lane(chips, complex(sign * size, 0))[0]) <= abs(part))
        parts.append(sign * size)
    return complex(*parts)


def rail_edits(config, samples, chips, start, lane, target):
    """Raw edits that land a noiseless pulse lane on target exactly, with zero NCO phase.

    A raw step moves a derotated component by two nearly everywhere, so a part with the wrong
    parity first takes one larger move toward zero on a single sample that changes it by an
    odd amount.
    """
    base = list(samples)
    lane = list(lane)
    free = [n for n, chip in enumerate(chips) if chip]
    m = start + free[0]

    # Parity
    for axis in (0, 1):
        if (target[axis] - lane[axis]) % 2 == 0:
            continue
        old = model.derotate(base[m], 0)[axis]
        for value in sorted(range(-32, 32), key=lambda value: abs(value - base[m][axis])):
            sample = list(base[m])
            sample[axis] = value
            step = chips[free[0]] * (model.derotate(tuple(sample), 0)[axis] - old)
            if step % 2 and (step > 0) == (base[m][axis] * chips[free[0]] < 0):
                break
        else:
            return None
        base[m] = tuple(sample)
        lane[axis] += step

    # The moved sample takes no single steps, because a step of one there could undo the parity.
    more = lane_edits(config, base, chips, start, free[1:], tuple(lane), target)
    if more is None:
        return None
    if base[m] != samples[m]:
        more[m] = (base[m][0] - samples[m][0], base[m][1] - samples[m][1])
    return more


def exact_peak_channel(config, rng, tap, target):
    """A noiseless channel whose ENG word at tap adds up to exactly target, with no clipping.

    As many leading sub-bursts as the target leaves room for carry a pulse whose lane lands
    on (-8192, -8192) exactly and never passes it. A weaker ray in the next three brings the
    sum near the target, and single raw steps in two of them then set it. Later sub-bursts
    carry no ray. A keystream whose templates leave the lanes the wrong parities is drawn again.
    """
    if config.nco_phase or config.nco_freq:
        raise SystemExit("exact peaks need zero NCO phase and frequency")
    for _ in range(20):
        words = [rng.getrandbits(32) for _ in range(config.words)]
        channel = weak_peak_channel(config, words, tap, target)
        if channel is not None:
            return channel
    raise SystemExit(f"no channel gives an ENG word of exactly {target}")


def weak_peak_channel(config, words, tap, target):
    full = (target - 1) // LANE_ENERGY_MAX
    if not 0 <= full <= config.subbursts - 3:
        raise SystemExit(f"{config.subbursts} sub-bursts cannot reach an ENG word of exactly {target}")
    weak = range(full, full + 3)
    remainder = target - full * LANE_ENERGY_MAX
    chips = {j: template(config, words, j) for j in range(full + 3)}

    # Full sub-bursts
    rail = (-8192, -8192)
    rays = [Ray(tap, rail_gain(chips[j], rail), (j,)) for j in range(full)]
    samples = raw_samples(config, words, Channel(rays, noise=0, words=words), random.Random(0))
    rail_steps = {}
    for j in range(full):
        start = 4 * j * config.sb_period + model.OFF + tap
        more = rail_edits(config, samples, chips[j], start, lane_value(config, words, samples, j, tap), rail)
        if more is None:
            return None
        rail_steps.update(more)

    # Integer gains land every pulse on the raw grid, so the pulse values are known exactly. Even
    # moves keep every lane energy modulo 4, so the sum must already agree with the target there.
    gains = []
    for re in range(6, 25):
        for im in range(6, 25):
            gain = complex(re, im)
            weak_energy = sum(energy(pulse_lane(chips[j], gain)) for j in weak)
            if (weak_energy - remainder) % 4 == 0:
                gains.append((abs(weak_energy - remainder), gain))
    gains.sort(key=lambda item: item[0])

    for _, gain in gains[:8]:
        channel = Channel(rays + [Ray(tap, gain, weak)], noise=0, words=words, edits=dict(rail_steps))
        samples = raw_samples(config, words, channel, random.Random(0))
        lanes = {j: lane_value(config, words, samples, j, tap) for j in weak}

        # Any two of the three may take the edits.
        for kept in weak:
            first, second = (j for j in weak if j != kept)
            total = remainder - energy(lanes[kept])
            for lane_first, lane_second in lane_pairs(lanes[first], lanes[second], total, 80)[:20]:
                edits = dict(rail_steps)
                for j, lane in ((first, lane_first), (second, lane_second)):
                    start = 4 * j * config.sb_period + model.OFF + tap
                    free = [n for n, chip in enumerate(chips[j]) if chip]
                    more = lane_edits(config, samples, chips[j], start, free, lanes[j], lane)
                    if more is None:
                        break
                    edits.update(more)
                else:
                    channel.edits = edits
                    result = model.measure(config, words, synthesize(config, words, channel, random.Random(0)))
                    peak = sum(energy(subburst_lanes[tap]) for subburst_lanes in result.lanes)
                    if peak == target == result.memories.eng[tap] and not result.decision.clipped:
                        return channel
    return None


def saturated():
    # Two exact peaks without a clipped lane, at the word limit and one below it, then a clipped
    # peak together with the conditions of UNOBSERVABLE, SPREAD and EARLY_ENERGY, which it must
    # hide. The clipped peak also clips its lanes, so only the exact peaks test E_max alone. The peak
    # with bits 30 to 0 set and bit 31 clear sits before the last measurement, because the
    # case must end on SATURATED.
    config = saturated_config()
    rng = random.Random(3306)
    count = config.subbursts
    channels = [
        exact_peak_channel(config, rng, 16, model.WORD_MAX),
        exact_peak_channel(config, rng, 16, model.WORD_MAX - 1),
        Channel([Ray(5, CLIPPED)]),
        Channel([Ray(12, CLIPPED, range(0, 32)), Ray(18, CLIPPED, range(32, count))]),
        exact_peak_channel(config, rng, 16, HALF_WORD_MAX),
        Channel([Ray(16, CLIPPED), Ray(10, polar(25, 135), (20,))]),
    ]
    expect = [
        (model.SATURATED, 16),
        (model.ACCEPT, 16),
        (model.SATURATED, 5),
        (model.SATURATED, 12),
        (model.ACCEPT, 16),
        (model.SATURATED, 16),
    ]
    return Case("saturated", config, channels, expect, check_saturated)


def check_saturated(results):
    at, below, unobservable, spread, half, early = (result.decision for result in results)
    config = results[0].config
    for result in (results[0], results[1], results[4]):
        peak = sum(energy(subburst_lanes[16]) for subburst_lanes in result.lanes)
        assert peak == result.decision.e_max, "the exact peak is clipped"
        assert not result.decision.clipped, "a lane of an exact peak clips"
    for decision in (unobservable, spread, early):
        assert decision.clipped, "the clipped peak does not clip a lane"
    assert at.e_max == model.WORD_MAX, "peak is not at the word limit"
    assert below.e_max == model.WORD_MAX - 1, "peak is not one below the word limit"
    assert half.e_max == HALF_WORD_MAX, "peak is not 2^31 - 1"
    for decision in (unobservable, spread, early):
        assert decision.e_max == model.WORD_MAX, "peak does not saturate"
    assert unobservable.fp_p < config.early, "the early window is observable"
    assert spread.fp_p >= config.early, "spread measurement is unobservable"
    assert max(abs(spread.fp_max - spread.fp_p), abs(spread.fp_min - spread.fp_p)) > config.spread_max, \
        "first paths do not spread"
    assert early.fp_p >= config.early and early.fp_min == early.fp_max == early.fp_p, \
        "early-energy measurement rejects for another reason"
    assert early.e_early > early.et, "no early energy above ET"


def saturated_no_path():
    # fp_thresh lies above the largest lane energy, so no sub-burst has a first path.
    config = saturated_config(fp_thresh=(1 << 28) - 1, readout=0)
    channel = Channel([Ray(16, CLIPPED)])
    return Case("saturated_no_path", config, [channel], [(model.NO_PATH, None)], check_saturated_no_path)


def check_saturated_no_path(results):
    decision = results[0].decision
    assert decision.e_max == model.WORD_MAX, "peak does not saturate"
    assert decision.fp_min is None


def saturated_long():
    # N = 256 at the shortest period. The peak tap's sum passes 2^32 after about 150 sub-bursts,
    # and COH saturates in every segment.
    config = model.Config(nseg_m1=7, nsb_m1=31, sb_period=137, sb_words=8,
                          nco_freq=0x0155, nco_phase=0x7000,
                          fp_thresh=1 << 23, fp_shift=2, spread_max=2,
                          early=6, guard=2, early_shift=2, ant_delay=0x0200, readout=1)
    channel = Channel([Ray(9, polar(28, 60)), Ray(14, polar(12, -30))])
    return Case("saturated_long", config, [channel], [(model.SATURATED, 9)], check_saturated_long)


def check_saturated_long(results):
    result = results[0]
    partial = 0
    for index, subburst_lanes in enumerate(result.lanes):
        partial += energy(subburst_lanes[9])
        if partial > model.WORD_MAX:
            break
    assert result.config.subbursts == 256
    assert 32 < index < 255, "the peak saturates too early or not at all"
    assert result.decision.e_max == model.WORD_MAX


# CLIPPED LANES
def clipped():
    # One sub-burst at the longest window. The first measurement is a full-scale path at tap 16 with a
    # copy of about half its amplitude at tap 10. Lane 16 clips on both parts, so its energy no longer
    # keeps tap 10 below the profile level. The second lands lane 16 on (8191, -8192) without a clip,
    # and the third clips lane 16 and then brings it back off the rail before the window ends.
    config = model.Config(nseg_m1=0, nsb_m1=0, sb_period=170, sb_words=15,
                          nco_freq=0x0000, nco_phase=0x0000,
                          fp_thresh=34810000, fp_shift=1, spread_max=2,
                          early=8, guard=2, early_shift=1, ant_delay=0, readout=0)
    rng = random.Random(2316)
    channels = [
        early_copy_channel(config, rng, path_tap=16, copy_tap=10, target=(5900, 5900)),
        rail_channel(config, rng, 16, (8191, -8192)),
        returning_channel(config, rng, 16, inverted_words=3),
    ]
    expect = [(model.SATURATED, 10), (model.ACCEPT, 16), (model.SATURATED, 16)]
    return Case("clipped", config, channels, expect, lambda results: check_clipped(channels, results))


def early_copy_channel(config, rng, path_tap, copy_tap, target):
    """A noiseless full-scale path and an earlier copy whose lane lands on target exactly.

    The steps only touch samples that the path's lane multiplies by a zero chip, so the
    path's lane clips as it would without them.
    """
    lag = path_tap - copy_tap
    for _ in range(40):
        words = [rng.getrandbits(32) for _ in range(config.words)]
        chips = template(config, words, 0)
        free = [n for n, chip in enumerate(chips)
                if chip and not (0 <= n - lag < len(chips) and chips[n - lag])]
        for amplitude in (16, 15, 17):
            channel = Channel([Ray(path_tap, complex(31, 31)), Ray(copy_tap, complex(amplitude, amplitude))],
                              noise=0, words=words)
            samples = raw_samples(config, words, channel, random.Random(0))
            lane = lane_value(config, words, samples, 0, copy_tap)
            edits = lane_edits(config, samples, chips, model.OFF + copy_tap, free, lane, target)
            if edits is None:
                continue
            channel.edits = edits
            result = model.measure(config, words, synthesize(config, words, channel, random.Random(0)))
            if result.lanes[0][copy_tap] == target and result.decision.fp_p == copy_tap:
                return channel
    raise SystemExit(f"no channel puts the lane at tap {copy_tap} on {target}")


def rail_channel(config, rng, tap, target):
    # A noiseless path whose lane lands on target exactly without passing it
    for _ in range(20):
        words = [rng.getrandbits(32) for _ in range(config.words)]
        chips = template(config, words, 0)
        channel = Channel([Ray(tap, rail_gain(chips, target))], noise=0, words=words)
        samples = raw_samples(config, words, channel, random.Random(0))
        edits = rail_edits(config, samples, chips, model.OFF + tap, lane_value(config, words, samples, 0, tap), target)
        if edits is not None:
            channel.edits = edits
            return channel
    raise SystemExit(f"no channel lands the lane at tap {tap} on {target}")


def returning_channel(config, rng, tap, inverted_words):
    # A full-scale path whose pulses in the last template words arrive inverted, so that the lane
    # leaves the rail again. Each inverted pulse moves from 31 to -31.
    words = [rng.getrandbits(32) for _ in range(config.words)]
    chips = template(config, words, 0)
    first = 32 * (config.sb_words - inverted_words)
    edits = {}
    for n in range(first, len(chips)):
        if chips[n]:
            edits[model.OFF + tap + n] = (-62 * chips[n], -62 * chips[n])
    return Channel([Ray(tap, complex(31, 31))], noise=0, words=words, edits=edits)


def open_lanes(config, words, result, subburst):
    # Lanes of one sub-burst as an accumulator without a clamp would end
    chips = template(config, words, subburst)
    start = 4 * subburst * config.sb_period + model.OFF
    lanes = []
    for k in range(model.LANES):
        lane_i = sum(chip * result.samples[start + k + n][0] for n, chip in enumerate(chips) if chip)
        lane_q = sum(chip * result.samples[start + k + n][1] for n, chip in enumerate(chips) if chip)
        lanes.append((lane_i, lane_q))
    return lanes


def check_clipped(channels, results):
    copy, rail, returning = results
    config = copy.config
    rails = (-8192, 8191)

    # Design review example
    clipped_taps = [k for k in range(model.LANES) if copy.clips[0][k]]
    assert clipped_taps == [16], f"lanes {clipped_taps} clip, expected lane 16 alone"
    assert copy.lanes[0][16] == (8191, 8191), "lane 16 does not end on both upper rails"
    assert copy.memories.eng[16] == 134184962 == copy.decision.e_max
    assert copy.memories.eng[10] == 69620000
    assert copy.decision.fp_p == 10 and copy.first_paths == [10]
    assert copy.decision.e_max < model.WORD_MAX, "ENG saturates, so E_max alone would reject"
    before = model.check(config, copy.memories, copy.first_paths)
    assert (before.code, before.fp_p) == (model.ACCEPT, 10), "without the clip the example is not accepted at tap 10"
    open_eng = [energy(lane) for lane in open_lanes(config, channels[0].words, copy, 0)]
    level = max(open_eng) >> config.fp_shift
    open_fp = next(k for k in range(model.LANES) if open_eng[k] >= level)
    assert open_fp == 16 and open_fp - copy.first_paths[0] > config.spread_max, \
        "lanes without a clamp do not give SPREAD at tap 16"

    # Rail reached exactly
    assert rail.lanes[0][16] == (8191, -8192), "lane 16 does not land on both rails"
    assert not any(rail.clips[0]), "a lane clips on the way to the rail"

    # Clip left again before the window ends
    assert returning.clips[0][16], "lane 16 does not clip"
    assert all(part not in rails for lane in returning.lanes[0] for part in lane), "a lane ends on a rail"
    before = model.check(config, returning.memories, returning.first_paths)
    assert (before.code, before.fp_p) == (model.ACCEPT, 16), "without the clip the measurement is not accepted"


RANDOM_SHAPES = {                  # seed, nseg, nsb, longest period, measurements, read-out
    "random0": (1100, (1, 2), (1, 6), 300, 2, 0),
    "random1": (1207, (2, 2), (17, 20), 170, 2, 0),
    "random2": (1303, (6, 8), (2, 3), 300, 3, 1),
    "random3": (1401, (1, 3), (2, 9), 300, 3, 0),
}


def random_case(name):
    seed, nseg_range, nsb_range, longest, measurements, readout_flag = RANDOM_SHAPES[name]
    rng = random.Random(seed)

    sb_words = rng.randint(1, min(15, (longest - 2 * model.LANES - 2) // 8))
    period = rng.randint(max(137, 8 * sb_words + 2 * model.LANES + 2), longest)
    early = rng.randint(1, 8)
    config = model.Config(nseg_m1=rng.randint(*nseg_range) - 1,
                          nsb_m1=rng.randint(*nsb_range) - 1,
                          sb_period=period, sb_words=sb_words,
                          nco_freq=rng.getrandbits(16), nco_phase=rng.getrandbits(16),
                          fp_shift=rng.randint(1, 3), spread_max=rng.randint(1, 6),
                          early=early, guard=rng.randint(0, early - 1),
                          early_shift=rng.randint(1, 4), ant_delay=rng.getrandbits(16),
                          readout=readout_flag)
    amplitude = rng.uniform(9, 15)
    config.fp_thresh = int(peak_energy(amplitude, sb_words) * rng.uniform(0.15, 0.35))

    channels = []
    taps = rng.sample(range(config.early, model.LANES - 3), measurements)
    for tap in taps:
        rays = [Ray(tap, polar(amplitude, rng.uniform(0, 360)))]
        for _ in range(rng.randint(0, 2)):
            later = min(model.LANES - 1, tap + rng.randint(1, 8))
            rays.append(Ray(later, polar(amplitude * rng.uniform(0.3, 0.9), rng.uniform(0, 360))))
        channels.append(Channel(rays))
    return Case(name, config, channels)


BUILDERS = {builder.__name__: builder
            for builder in (smoke, workload, rejects, edges, order, stale, saturation, readout,
                            threshold, saturated, saturated_no_path, saturated_long, clipped)}
for random_name in RANDOM_SHAPES:
    BUILDERS[random_name] = (lambda name=random_name: random_case(name))


# FILES
def build(case):
    rng = random.Random(zlib.crc32(case.name.encode()))
    config = case.config
    if not config.valid():
        raise SystemExit(f"{case.name}: invalid configuration {config}")

    for channel in case.channels:
        for ray in channel.rays:
            if not 0 <= ray.tap < model.LANES:
                raise SystemExit(f"{case.name}: ray at tap {ray.tap} lies outside "
                                 f"the {model.LANES} lanes")

    measurements = []
    for channel in case.channels:
        words = channel.words or [rng.getrandbits(32) for _ in range(config.words)]
        groups = synthesize(config, words, channel, rng)
        result = model.measure(config, words, groups)
        measurements.append((words, groups, result))
    return measurements


def describe(result):
    decision = result.decision
    text = f"{model.CODE_NAMES[decision.code]:<13} fp_p {decision.fp_p:2}"
    if decision.e_early is not None:
        text += f"  E_early/ET {decision.e_early}/{decision.et}"
    if decision.fp_min is not None:
        text += f"  fp_j {decision.fp_min}..{decision.fp_max}"
    return text


def verify(case, measurements):
    results = [result for _, _, result in measurements]
    for index, (code, tap) in enumerate(case.expect):
        decision = results[index].decision
        if decision.code != code or (tap is not None and decision.fp_p != tap):
            raise SystemExit(f"{case.name} measurement {index}: expected {model.CODE_NAMES[code]} "
                             f"at tap {tap}, model gives {describe(results[index])}")
    if case.check:
        case.check(results)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write(case, measurements, out):
    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()

    config = case.config
    meta = [f"{len(measurements):016x}"]
    keystream = []
    samples = []
    expected = []
    for words, groups, result in measurements:
        for value in (config.words, config.groups, len(result.beats), config.last_group):
            if value >= 1 << 16:
                raise SystemExit(f"{case.name}: {value} does not fit a meta field")
        meta.append(f"{config.words:04x}{config.groups:04x}{len(result.beats):04x}{config.last_group:04x}")
        keystream += [f"{word:08x}" for word in words]
        samples += [f"{group:012x}" for group in groups]
        expected += [f"{beat:016x}" for beat in result.beats]

    write_lines(folder / "cfg.hex", [f"{config.word():030x}"])
    write_lines(folder / "meta.hex", meta)
    write_lines(folder / "ks.hex", keystream)
    write_lines(folder / "smp.hex", samples)
    write_lines(folder / "exp.hex", expected)


def main():
    parser = argparse.ArgumentParser(description="Generate the srr_rx test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate, all when none are given")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that receives the case folders")
    arguments = parser.parse_args()

    for name in arguments.names:
        if name not in BUILDERS:
            raise SystemExit(f"unknown case {name}")
    for name in arguments.names or BUILDERS:
        case = BUILDERS[name]()
        measurements = build(case)
        verify(case, measurements)
        write(case, measurements, arguments.out)
        groups = sum(len(groups) for _, groups, _ in measurements)
        print(f"{arguments.out / name}: generated, {len(measurements)} measurements, {groups} sample groups")
        for index, (_, _, result) in enumerate(measurements):
            print(f"  {index}: {describe(result)}")


if __name__ == "__main__":
    main()
